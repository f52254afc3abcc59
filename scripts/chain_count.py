#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# The floorplan check traces the chains; its other checks have a make target of their own. Faults of checks
# added there later are printed as notes and do not decide this check.
OTHER_CHECKS = ["utilization", "outline", "macros", "keepouts", "pins", "layers"]
CHAIN_FAULT = re.compile(r"\bchains?\b")


def main():
    parser = argparse.ArgumentParser(description="Chain count per clock and chain length, by the floorplan check's chain trace.")
    parser.add_argument("--name", required=True, help="name of the check in the result line")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", help="JSON file whose keys replace the level's targets")
    args = parser.parse_args()

    target = "chains_per_clock_as_planned,<=450_flops"
    if not Path(args.def_file).is_file():
        print(f"CHECK {args.name} FAIL no_DEF_{args.def_file} {target}")
        return 1
    command = [sys.executable, str(Path(__file__).with_name("check_floorplan.py")), "--level", args.level,
               "--def", args.def_file, *(word for lef in args.lef for word in ("--lef", lef))]
    command += [word for check in OTHER_CHECKS for word in ("--skip", check)]
    if args.targets:
        command += ["--targets", args.targets]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    faults = [line for line in lines if line.startswith("FAIL:") and CHAIN_FAULT.search(line)]
    others = [line for line in lines if line.startswith("FAIL:") and not CHAIN_FAULT.search(line)]
    counts = next((re.sub(r"^note: chains ", "", line) for line in lines if line.startswith("note: chains ")), None)
    verdict = re.search(r"check_floorplan \S+: (PASS|FAIL)", result.stdout)
    for line in others:
        print(f"note: not a chain fault, left to the floorplan check: {line[len('FAIL: '):]}")
    for line in faults:
        print(line)
    if not verdict or result.returncode not in (0, 1):
        print(result.stderr.strip()[-2000:])
        print(f"CHECK {args.name} FAIL floorplan_check_did_not_run {target}")
        return 1
    if counts is None:
        print(f"CHECK {args.name} FAIL no_stitched_chains {target}")
        return 1
    figure = counts.replace(": ", ":").replace(", ", ",")
    passed = not faults
    print(f"CHECK {args.name} {'PASS' if passed else 'FAIL'} {figure} {target}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
