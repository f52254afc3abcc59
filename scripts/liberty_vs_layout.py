#!/usr/bin/env python3
"""Compare a level's Liberty view with its routed layout, port by port, at one corner."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "liberty_vs_layout.tcl"

# Input slew on data and clock ports (ns) and output load (pF). The first point lies on the slew axes of the
# setup and hold tables, the second between the points of every table. The clock-to-output tables take load
# points of their own, so both lie between points there on most ports.
POINTS = {
    "table": (0.0966, 0.0966, 0.039),
    "between": (0.25, 0.25, 0.1),
}


def session(args, side, point, work):
    data_slew, clock_slew, load = POINTS[point]
    out = work / f"{side}_{point}.txt"
    out.unlink(missing_ok=True)
    libraries = args.lib if side == "layout" else [args.cell_lib]
    lefs = args.lef if side == "layout" else args.lef[:2] + [args.cell_lef]
    env = {
        "LVL_SIDE": side, "LVL_CORNER": args.corner, "LVL_TOP": args.level,
        "LVL_DATA_SLEW": str(data_slew), "LVL_CLOCK_SLEW": str(clock_slew), "LVL_LOAD": str(load),
        "LVL_SDC_OUT": str(work / f"layout_{point}.sdc"), "LVL_OUT": str(out),
        "LVL_LEFS": " ".join(lefs), "LVL_LIBS": " ".join(libraries),
        "LVL_NETLIST": args.netlist, "LVL_SPEF": args.spef, "LVL_SDC": args.sdc,
        "LVL_DERATES": "sdc", "LVL_CELL_DERATES": args.cell_derates,
    }
    log = work / f"{side}_{point}.log"
    command = shlex.split(args.timer) + ["-log", str(log), str(SCRIPT)]
    result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True)
    if result.returncode != 0 or not out.is_file():
        raise RuntimeError(f"{side} session at the {point} point failed, see {log}")
    return read_figures(out)


def read_figures(path):
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("session "):
        raise RuntimeError(f"{path} has no session line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "port" and fields[3] == "none":
            figures[(fields[1], fields[2])] = None
        elif len(fields) == 4 and fields[0] == "port" and fields[3] == "exception":
            figures[(fields[1], fields[2])] = "exception"
        elif len(fields) == 5 and fields[0] == "port":
            figures[(fields[1], fields[2])] = (float(fields[3]), fields[4])
        else:
            raise RuntimeError(f"{path}: cannot read '{line}'")
    if not figures:
        raise RuntimeError(f"{path} holds no port")
    return figures


def compare(layout, liberty, tolerance):
    """Differences (layout minus Liberty) with their excess over the tolerance, and the ports that one side
    times and the other does not. A clock-to-output figure may lie anywhere between the layout's figure
    with the wire derates and the one with the cell derates on the wires too."""
    differences = []
    misses = []
    exceptions = []
    bounds = {key: value for key, value in layout.items() if key[1].endswith("_cell_derate")}
    layout = {key: value for key, value in layout.items() if key not in bounds}
    for key in sorted(set(layout) | set(liberty)):
        ours, theirs = layout.get(key, "absent"), liberty.get(key, "absent")
        if ours is None and theirs is None:
            continue
        if ours == "exception":
            exceptions.append(key)
            continue
        if ours in (None, "absent") or theirs in (None, "absent"):
            misses.append((key, "layout" if ours in (None, "absent") else "liberty"))
            continue
        if ours[1] != theirs[1]:
            misses.append((key, f"clock {ours[1]} against {theirs[1]}"))
            continue
        low = high = ours[0]
        bound = bounds.get((key[0], key[1] + "_cell_derate"))
        if bound:
            low, high = min(low, bound[0]), max(high, bound[0])
        # Figures come to 0.1 ps, so a difference of exactly the tolerance must not count as over it.
        excess = round(max(low - tolerance - theirs[0], theirs[0] - high - tolerance, 0.0), 4)
        differences.append((ours[0] - theirs[0], key, ours[0], theirs[0], excess))
    return differences, misses, exceptions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF first")
    parser.add_argument("--lib", action="append", required=True, help="libraries of the layout's cells")
    parser.add_argument("--cell-lib", required=True, help="the level's Liberty view")
    parser.add_argument("--cell-lef", required=True, help="the level's abstract")
    parser.add_argument("--cell-derates", choices=["unit", "sdc"], default="unit",
                        help="unit for a view with the derates in its arcs, sdc for a flow view")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--point", action="append", choices=list(POINTS), help="default: every point")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl file in the timer")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.spef, args.sdc, args.cell_lib, args.cell_lef, *args.lef, *args.lib]:
        if not Path(path).is_file():
            print(f"CHECK {args.name} FAIL missing {path}")
            return 1

    failed = False
    worst_overall = 0.0
    for point in args.point or list(POINTS):
        try:
            layout = session(args, "layout", point, work)
            liberty = session(args, "liberty", point, work)
        except RuntimeError as error:
            print(f"CHECK {args.name} FAIL {error}")
            return 1
        differences, misses, exceptions = compare(layout, liberty, args.tolerance)
        for key in exceptions:
            print(f"not compared {point} {key[0]} {key[1]}: a maximum-delay exception ends the layout's worst path")
        if not differences:
            print(f"CHECK {args.name} FAIL no port is timed on both sides at the {point} point")
            return 1
        for key, side in misses:
            print(f"miss {point} {key[0]} {key[1]} {side}")
        failed |= bool(misses)

        # WORST DIFFERENCE BY CHECK
        for check in sorted({row[1][1] for row in differences}):
            rows = [row for row in differences if row[1][1] == check]
            worst = max(rows, key=lambda row: abs(row[0]))
            mean = sum(row[0] for row in rows) / len(rows)
            over = sorted((row for row in rows if row[4] > 0), key=lambda row: -row[4])
            print(f"{point} {check} ports {len(rows)} mean_ns {mean:+.4f} worst_ns {worst[0]:+.4f} at {worst[1][0]} "
                  f"(layout {worst[2]:.4f} liberty {worst[3]:.4f}) over_tolerance {len(over)}")
            for difference, key, ours, theirs, excess in over[:20]:
                print(f"over {point} {key[0]} {check} layout {ours:.4f} liberty {theirs:.4f} difference {difference:+.4f} "
                      f"excess {excess:.4f}")
            failed |= bool(over)
            worst_overall = max([worst_overall] + [row[4] for row in rows])

    verdict = "FAIL" if failed else "PASS"
    print(f"CHECK {args.name} {verdict} {worst_overall:.4f} 0")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
