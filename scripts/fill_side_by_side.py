#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_run(path):
    """Verdict, figures by name and fault lines of one check's log, or a reason why it cannot be read."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, f"{path} cannot be read ({error.strerror})"
    checks = [line.split() for line in lines if line.startswith("CHECK ")]
    if len(checks) != 1 or len(checks[0]) < 4:
        return None, f"{path} holds {len(checks)} CHECK lines"
    verdict, figure = checks[0][2], checks[0][3]
    figures = {}
    for item in figure.split(","):
        name, _, value = item.partition("=")
        figures[name] = value
    faults = [line[len("FAIL: "):] for line in lines if line.startswith("FAIL: ")]
    return (verdict, figures, faults), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--without", required=True, help="log of the check on the extraction without fill")
    parser.add_argument("--with", dest="filled", required=True, help="log of the check on the extraction with fill")
    arguments = parser.parse_args()

    runs = {}
    faults = []
    for label, path in (("without fill", arguments.without), ("with fill", arguments.filled)):
        run, problem = read_run(path)
        if problem:
            faults.append(f"{label}: {problem}")
            continue
        runs[label] = run
        verdict, _, run_faults = run
        faults += [f"{label}: {fault}" for fault in run_faults]
        if verdict != "PASS" and not run_faults:
            faults.append(f"{label}: {verdict} without a reason in {path}")

    names = []
    for _, figures, _ in runs.values():
        names += [name for name in figures if name not in names]
    print(f"{'figure':<20} {'without fill':>14} {'with fill':>14}")
    for name in names:
        values = [runs[label][1].get(name, "-") if label in runs else "-" for label in ("without fill", "with fill")]
        print(f"{name:<20} {values[0]:>14} {values[1]:>14}")
    for fault in faults:
        print(f"FAIL: {fault}")

    figure = ";".join(f"{label.replace(' ', '_')}:" + ",".join(f"{name}={value}" for name, value in runs[label][1].items())
                      for label in ("with fill", "without fill") if label in runs) or "no_result"
    verdict = "PASS" if len(runs) == 2 and not faults and all(run[0] == "PASS" for run in runs.values()) else "FAIL"
    print(f"CHECK {arguments.name} {verdict} {figure} {arguments.target}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
