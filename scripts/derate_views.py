#!/usr/bin/env python3
"""Scale a cell library's delays, a timing model's delay arcs or a SPEF file's wire resistances by a derate, list
or raise a timing model's setup arcs by the setup that the layout asks at the data slews of their tables, and list
or rewrite its clock-to-output tables with the layout's arrival at their table points."""

import argparse
import re

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"[^"]*"')
DELAY_GROUP = re.compile(r"^\s*cell_(rise|fall)\s*\(")
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\))")
TIMING_GROUP = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
PIN_GROUP = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
RELATED_PIN = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)")
SETUP_TYPES = ("setup_rising", "setup_falling")
OUTPUT_TYPES = ("rising_edge", "falling_edge")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
PIN_CAPACITANCE = re.compile(r"^\s*(rise|fall)_capacitance\s*:\s*([-+0-9.eE]+)")
DELAY_TABLE = re.compile(r"^\s*cell_(rise|fall)\s*\(\s*(\w+)\s*\)")
SLEW_AXIS = "input_net_transition"
LOAD_AXIS = "total_output_net_capacitance"
# Differences under 1 ps are left alone, since the model writer and the session round apart by up to 0.2 ps.
RAISE_FLOOR = 0.001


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


def templates(lines):
    """{name: {variable: index values}} of every lu_table_template group."""
    found = {}
    name = None
    variables = {}
    for line in lines:
        match = re.match(r"^\s*lu_table_template\s*\(\s*(\w+)\s*\)", line)
        if match:
            name, variables = match.group(1), {}
            found[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r"^\s*variable_(\d)\s*:\s*(\w+)", line)
        if match:
            variables[match.group(1)] = match.group(2)
        match = re.match(r'^\s*index_(\d)\s*\(\s*"([^"]*)"', line)
        if match:
            found[name][variables[match.group(1)]] = [float(value) for value in match.group(2).split(",")]
        if "}" in line:
            name = None
    return found


def setup_tables(lines):
    """(line number of the values, pin, related pin, timing type, rise or fall, template) of every setup table."""
    tables = []
    pin = related = kind = None
    for number, line in enumerate(lines):
        match = PIN_GROUP.match(line)
        if match:
            pin, related, kind = match.group(1), None, None
        if TIMING_GROUP.match(line):
            related, kind = None, None
        match = RELATED_PIN.match(line)
        if match:
            related = match.group(1).strip()
        match = TIMING_TYPE.match(line)
        if match:
            kind = match.group(1)
        match = CONSTRAINT.match(line)
        if match and kind in SETUP_TYPES:
            if pin is None or related is None:
                raise SystemExit(f"derate_views: setup table without pin or related pin at line {number + 1}")
            tables.append((number, pin, related, kind, match.group(1), match.group(2)))
    return tables


def data_axes(lines):
    """{pin: (clock slew of the first table row, data slews of the columns)} over every setup table of a pin."""
    found = templates(lines)
    axes = {}
    for _, pin, _, _, _, template in setup_tables(lines):
        indices = found.get(template)
        if not indices or "constrained_pin_transition" not in indices or "related_pin_transition" not in indices:
            raise SystemExit(f"derate_views: template {template} of pin {pin} has no clock and data slew axes")
        axis = (indices["related_pin_transition"][0], indices["constrained_pin_transition"])
        if axes.setdefault(pin, axis) != axis:
            raise SystemExit(f"derate_views: the setup tables of pin {pin} differ in their slew axes")
    return axes


def read_values(lines, start):
    """The rows of the values group that starts at line start, and the number of the line after it."""
    text = ""
    number = start
    while True:
        text += lines[number]
        number += 1
        if ")" in QUOTED.sub("", text.partition("values")[2]):
            break
    rows = [[float(value) for value in row.strip('"').split(",")] for row in QUOTED.findall(text.partition("values")[2])]
    return rows, number


def write_values(indent, rows):
    quoted = [f'"{",".join(f"{value:.6g}" for value in row)}"' for row in rows]
    return [f"{indent}values({quoted[0]}" + (",\\\n" if len(quoted) > 1 else ");\n")] + \
        [f" {row}" + (",\\\n" if index < len(quoted) - 1 else ");\n") for index, row in enumerate(quoted[1:], 1)]


def raise_setup(lines, figures):
    """Raise each setup table column by the amount, above RAISE_FLOOR, that the layout's figure at its data slew
    exceeds the first row.

    figures holds {(pin, related pin, timing type, rise or fall, column): ns}. A column that the layout asks less
    of is left as it is, and so is a table that the layout has no figure for (a port whose paths to that clock
    all end in a maximum-delay exception)."""
    found = templates(lines)
    out = list(lines)
    raised = []
    unmeasured = []
    for number, pin, related, kind, edge, template in reversed(setup_tables(lines)):
        indices = found[template]
        start = number
        while "values" not in out[start]:
            start += 1
        rows, end = read_values(out, start)
        data_first = next(iter(indices)) == "constrained_pin_transition"
        if data_first:
            rows = [list(column) for column in zip(*rows)]
        columns = len(rows[0])
        keys = [(pin, related, kind, edge, column) for column in range(columns)]
        measured = [key in figures for key in keys]
        if not any(measured):
            unmeasured.append((pin, related, kind, edge))
            continue
        if not all(measured):
            raise SystemExit(f"derate_views: layout figures for only some columns of {kind} {edge} of pin {pin}")
        offsets = [figures[key] - rows[0][column] for column, key in enumerate(keys)]
        offsets = [offset if offset > RAISE_FLOOR else 0.0 for offset in offsets]
        if not any(offsets):
            continue
        rows = [[value + offsets[column] for column, value in enumerate(row)] for row in rows]
        if data_first:
            rows = [list(column) for column in zip(*rows)]
        indent = out[start][:len(out[start]) - len(out[start].lstrip())]
        out[start:end] = write_values(indent, rows)
        raised.append((max(offsets), pin, kind, edge))
    return out, raised, unmeasured


def output_tables(lines):
    """(line number of the table's head, pin, related pin, timing type, early or late, rise or fall, template, pin
    capacitance of that edge) of every clock-to-output delay table of an output pin.

    The model writes its early arcs in the groups with an sdf_cond."""
    tables = []
    pin = direction = None
    capacitance = {}
    group = None
    depth = 0
    for number, line in enumerate(lines):
        if group is None:
            match = PIN_GROUP.match(line)
            if match:
                pin, direction, capacitance = match.group(1), None, {}
            match = DIRECTION.match(line)
            if match:
                direction = match.group(1)
            match = PIN_CAPACITANCE.match(line)
            if match:
                capacitance[match.group(1)] = float(match.group(2))
            if TIMING_GROUP.match(line):
                group = []
                depth = 0
        if group is None:
            continue
        group.append((number, line))
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        texts = [text for _, text in group]
        kinds = [match.group(1) for match in map(TIMING_TYPE.match, texts) if match]
        related = [match.group(1).strip() for match in map(RELATED_PIN.match, texts) if match]
        if direction == "output" and kinds and kinds[0] in OUTPUT_TYPES:
            if not related:
                raise SystemExit(f"derate_views: clock-to-output arc of pin {pin} without related pin")
            side = "early" if any("sdf_cond" in text for text in texts) else "late"
            for head, text in group:
                match = DELAY_TABLE.match(text)
                if match:
                    edge = match.group(1)
                    if edge not in capacitance:
                        raise SystemExit(f"derate_views: output pin {pin} has no {edge}_capacitance")
                    tables.append((head, pin, related[0], kinds[0], side, edge, match.group(2), capacitance[edge]))
        group = None
    return tables


def output_axes(lines):
    """(pin, related pin, timing type, early or late, rise or fall, pin capacitance, clock slews, loads) of every
    clock-to-output table, the loads counting the pin's own capacitance as the library's tables do."""
    found = templates(lines)
    axes = []
    for _, pin, related, kind, side, edge, template, capacitance in output_tables(lines):
        indices = found.get(template)
        if not indices or set(indices) != {SLEW_AXIS, LOAD_AXIS}:
            raise SystemExit(f"derate_views: template {template} of output {pin} has no clock slew and load axes")
        axes.append((pin, related, kind, side, edge, capacitance, indices[SLEW_AXIS], indices[LOAD_AXIS]))
    return axes


def replace_outputs(lines, figures):
    """Write every clock-to-output table with the layout's arrival at each of its points.

    figures holds {(pin, related pin, timing type, early or late, rise or fall, slew row, load column): ns}. A
    table without a figure at every point stops the run. Returns the lines, the number of tables written and
    the largest change (ns, pin)."""
    found = templates(lines)
    out = list(lines)
    written = 0
    largest = (0.0, "")
    for number, pin, related, kind, side, edge, template, _ in reversed(output_tables(lines)):
        indices = found[template]
        slews, loads = len(indices[SLEW_AXIS]), len(indices[LOAD_AXIS])
        keys = [[(pin, related, kind, side, edge, row, column) for column in range(loads)] for row in range(slews)]
        missing = [key for row in keys for key in row if key not in figures]
        if missing:
            raise SystemExit(f"derate_views: no layout figure for {len(missing)} points of the {side} {edge} "
                             f"clock-to-output table of {pin}")
        start = number
        while "values" not in out[start]:
            start += 1
        rows, end = read_values(out, start)
        slew_first = next(iter(indices)) == SLEW_AXIS
        if not slew_first:
            rows = [list(column) for column in zip(*rows)]
        if len(rows) != slews or any(len(row) != loads for row in rows):
            raise SystemExit(f"derate_views: the {side} {edge} clock-to-output table of {pin} does not fit its axes")
        new = [[figures[key] for key in row] for row in keys]
        change = max(abs(value - old) for row, old_row in zip(new, rows) for value, old in zip(row, old_row))
        largest = max(largest, (change, pin))
        if not slew_first:
            new = [list(column) for column in zip(*new)]
        indent = out[start][:len(out[start]) - len(out[start].lstrip())]
        out[start:end] = write_values(indent, new)
        written += 1
    return out, written, largest


def read_points(path, width):
    """{key: ns} from lines of width fields, the last a figure and the others its key (numbers as integers)."""
    figures = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != width:
                raise SystemExit(f"derate_views: cannot read '{line.strip()}' in {path}")
            figures[tuple(int(field) if field.isdigit() else field for field in fields[:-1])] = float(fields[-1])
    if not figures:
        raise SystemExit(f"derate_views: {path} holds no figure")
    return figures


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
    parser.add_argument("kind", choices=["liberty", "model", "spef", "axes", "outputs"])
    parser.add_argument("source")
    parser.add_argument("output", help="the copy, or for axes and outputs the list of the tables' axes")
    parser.add_argument("--factor", type=float, help="derate of a library or of wires")
    parser.add_argument("--early", type=float, help="early derate of a model's delay arcs")
    parser.add_argument("--late", type=float, help="late derate of a model's delay arcs")
    parser.add_argument("--name", help="library name of the copy")
    parser.add_argument("--setup-figures", help="setup that the layout asks at each data slew of a model's setup tables")
    parser.add_argument("--output-figures", help="the layout's arrival at each point of a model's clock-to-output tables")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    if args.kind == "axes":
        axes = data_axes(lines)
        if not axes:
            raise SystemExit("derate_views: no setup table found")
        with open(args.output, "w") as output:
            for pin, (clock_slew, slews) in sorted(axes.items()):
                output.write(f"{pin} {clock_slew:g} {' '.join(f'{slew:g}' for slew in slews)}\n")
        print(f"derate_views: axes {args.source}: {len(axes)} pins with setup tables")
        return
    if args.kind == "outputs":
        axes = output_axes(lines)
        if not axes:
            raise SystemExit("derate_views: no clock-to-output table found")
        with open(args.output, "w") as output:
            for pin, related, kind, side, edge, capacitance, slews, loads in axes:
                output.write(f"{pin} {related} {kind} {side} {edge} {capacitance:g} "
                             f"{','.join(f'{slew:g}' for slew in slews)} {','.join(f'{load:g}' for load in loads)}\n")
        print(f"derate_views: outputs {args.source}: {len(axes)} clock-to-output tables")
        return
    if args.kind == "model":
        if not args.name or args.early is None or args.late is None:
            parser.error("a model needs --name, --early and --late")
        if args.output_figures:
            lines, written, largest = replace_outputs(lines, read_points(args.output_figures, 8))
            print(f"derate_views: {written} clock-to-output tables written from the layout, largest change "
                  f"{largest[0] * 1000:.1f} ps at {largest[1]}")
        lines, scaled = derate_model(lines, args.early, args.late, args.name)
        if args.setup_figures:
            lines, raised, unmeasured = raise_setup(lines, read_points(args.setup_figures, 6))
            if raised:
                worst = max(raised)
                print(f"derate_views: {len(raised)} setup tables raised, most {worst[0] * 1000:.1f} ps at {worst[1]} "
                      f"{worst[2]} {worst[3]}")
            else:
                print("derate_views: no setup table raised")
            for pin, related, kind, edge in unmeasured:
                print(f"derate_views: {kind} {edge} of {pin} against {related} left as written, no layout figure")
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
