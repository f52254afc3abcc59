#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def level_drops(path, top):
    """Static drop of each supply net in percent, from one level's sign-off report."""
    if not Path(path).is_file():
        raise ValueError(f"no sign-off report {path}")
    report = json.loads(Path(path).read_text())
    if report.get("top") != top:
        raise ValueError(f"{path} is the report of {report.get('top')}, not {top}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise ValueError(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
        drops[item["name"][len("drop/"):]] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path} gives no drop for any supply net")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the levels against their shares of the limit.")
    parser.add_argument("--name", required=True, help="name of the check in the result line")
    parser.add_argument("--level", action="append", required=True, help="TOP=REPORT, one for each level")
    parser.add_argument("--level-limit", type=float, default=1.0, help="percent for each level")
    parser.add_argument("--total-limit", type=float, default=2.0, help="percent for the levels together")
    args = parser.parse_args()

    target = f"<={args.level_limit:g}%_each_<={args.total_limit:g}%_sum"
    drops = {}
    try:
        for entry in args.level:
            top, _, path = entry.partition("=")
            drops[top] = level_drops(path, top)
    except (ValueError, json.JSONDecodeError) as error:
        print(f"note: {error}")
        print(f"CHECK {args.name} FAIL missing_figure {target}")
        return 1

    faults = []
    nets = sorted({net for values in drops.values() for net in values})
    sums = {}
    for net in nets:
        for top, values in drops.items():
            if net not in values:
                faults.append(f"{top} gives no drop for {net}")
            elif values[net] > args.level_limit:
                faults.append(f"{top} drops {values[net]:.3f}% on {net}, over {args.level_limit:g}%")
        sums[net] = sum(values.get(net, 0.0) for values in drops.values())
        if sums[net] > args.total_limit:
            faults.append(f"{net} drops {sums[net]:.3f}% over the levels, over {args.total_limit:g}%")
        print(f"{net}: " + ", ".join(f"{top} {values.get(net, float('nan')):.3f}%" for top, values in drops.items())
              + f", sum {sums[net]:.3f}%")
    for fault in faults:
        print(f"FAIL: {fault}")
    worst = max(sums, key=sums.get)
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {worst}_{sums[worst]:.3f}% {target}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
