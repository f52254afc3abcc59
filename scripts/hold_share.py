#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from layout_common import PHYSICAL_ONLY, read_def, read_lef

# Instances that hold repair adds are named hold<N>; delay cells are barred from synthesis and so come from it too.
HOLD_NAMES = re.compile(r"^hold\d+$")
HOLD_MASTERS = ["sg13g2_dlygate*"]


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers over standard-cell area.")
    parser.add_argument("--name", required=True, help="name of the check in the result line")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="share in percent that must not be reached")
    args = parser.parse_args()

    target = f"<{args.limit:g}%"
    if not Path(args.def_file).is_file():
        print(f"CHECK {args.name} FAIL no_DEF_{args.def_file} {target}")
        return 1
    masters = read_lef(args.lef)["masters"]
    design = read_def(args.def_file)
    missing = sorted({m for m in design["components"].values() if m not in masters})
    if missing:
        print(f"CHECK {args.name} FAIL no_LEF_for_{missing[0]} {target}")
        return 1

    total = hold = 0.0
    count = 0
    for name, master in design["components"].items():
        size = masters[master]
        if size["class"] != "CORE" or master.startswith(PHYSICAL_ONLY):
            continue
        area = size["width"] * size["height"]
        total += area
        if HOLD_NAMES.match(name) or any(fnmatch.fnmatchcase(master, pattern) for pattern in HOLD_MASTERS):
            hold += area
            count += 1
    if total == 0.0:
        print(f"CHECK {args.name} FAIL no_standard_cells {target}")
        return 1
    share = 100.0 * hold / total
    print(f"note: {count} hold cells, {hold:.1f} of {total:.1f} um2 of standard cells")
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"CHECK {args.name} {verdict} {share:.2f}% {target}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
