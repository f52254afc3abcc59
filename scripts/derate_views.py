#!/usr/bin/env python3
"""Scale a cell library's delays, a timing model's delay arcs or a SPEF file's wire resistances by a derate."""

import argparse
import re

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"[^"]*"')
DELAY_GROUP = re.compile(r"^\s*cell_(rise|fall)\s*\(")
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\))")
TIMING_GROUP = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")


def scale_numbers(text, factor):
    return NUMBER.sub(lambda match: f"{float(match.group(0)) * factor:.6g}", text)


def scale_quoted(line, factor):
    return QUOTED.sub(lambda match: scale_numbers(match.group(0), factor), line)


def derate_liberty(lines, factor, name, tables_required=True):
    """Scale the values of every cell_rise and cell_fall table, and rename the library (unless name is None)."""
    out = []
    depth = 0
    in_group = False
    in_values = False
    renamed = name is None
    scaled = 0
    for line in lines:
        if not renamed:
            match = LIBRARY.match(line)
            if match:
                line = LIBRARY.sub(lambda found: found.group(1) + name + found.group(3), line, count=1)
                renamed = True
        if not in_group and DELAY_GROUP.match(line):
            in_group = True
            depth = 0
            scaled += 1
        if in_group:
            head, found, tail = line.partition("values")
            if found:
                in_values = True
                line = head + "values" + scale_quoted(tail, factor)
            elif in_values:
                tail = line
                line = scale_quoted(line, factor)
            if in_values and ")" in QUOTED.sub("", tail):
                in_values = False
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                in_group = False
                in_values = False
        out.append(line)
    if not renamed:
        raise SystemExit("derate_views: no library group found")
    if tables_required and not scaled:
        raise SystemExit("derate_views: no cell_rise or cell_fall table found")
    return out, scaled


def derate_model(lines, early, late, name):
    """Scale the delay tables of a timing model's clock-to-output and clock-tree arcs, early or late.

    The model writes its early arcs in the groups with an sdf_cond, and the earliest clock-tree path as
    min_clock_tree_path. Setup and hold arcs are left as they are.
    """
    out = []
    group = None
    depth = 0
    scaled = 0
    for line in lines:
        if group is None and TIMING_GROUP.match(line):
            group = []
            depth = 0
        if group is None:
            out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        kinds = [match.group(1) for match in map(TIMING_TYPE.match, group) if match]
        kind = kinds[0] if kinds else "combinational"
        if kind in ("rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"):
            is_early = kind == "min_clock_tree_path" or any("sdf_cond" in text for text in group)
            group, count = derate_liberty(group, early if is_early else late, None)
            scaled += count
        out.extend(group)
        group = None
    out, _ = derate_liberty(out, 1.0, name, tables_required=False)
    if not scaled:
        raise SystemExit("derate_views: no clock-to-output or clock-tree arc found")
    return out, scaled


def derate_spef(lines, factor):
    """Scale the last field of every line in the *RES sections."""
    out = []
    in_res = False
    scaled = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("*"):
            in_res = stripped.startswith("*RES")
        elif in_res and stripped:
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        out.append(line)
    if not scaled:
        raise SystemExit("derate_views: no resistor found")
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["liberty", "model", "spef"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, help="derate of a library or of wires")
    parser.add_argument("--early", type=float, help="early derate of a model's delay arcs")
    parser.add_argument("--late", type=float, help="late derate of a model's delay arcs")
    parser.add_argument("--name", help="library name of the copy")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    if args.kind == "model":
        if not args.name or args.early is None or args.late is None:
            parser.error("a model needs --name, --early and --late")
        lines, scaled = derate_model(lines, args.early, args.late, args.name)
    elif args.factor is None:
        parser.error(f"{args.kind} needs --factor")
    elif args.kind == "liberty":
        if not args.name:
            parser.error("a library copy needs --name")
        lines, scaled = derate_liberty(lines, args.factor, args.name)
    else:
        lines, scaled = derate_spef(lines, args.factor)
    with open(args.output, "w") as output:
        output.writelines(lines)
    factors = f"x{args.factor}" if args.kind != "model" else f"early x{args.early} late x{args.late}"
    print(f"derate_views: {args.kind} {args.source} {factors}: {scaled} scaled")


if __name__ == "__main__":
    main()
