#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def net_capacitances(path):
    """Total capacitance of each net of a SPEF file, in pF, by net name."""
    names = {}
    nets = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if not line.startswith("*"):
                continue
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    raise ValueError(f"{path}: unread line {line.strip()}")
                unit = float(words[1]) * scale
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or unit is None:
                    raise ValueError(f"{path}: unread line {line.strip()}")
                nets[names.get(words[1], words[1])] = float(words[2]) * unit
            else:
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--bare", required=True, help="SPEF extracted without fill")
    parser.add_argument("--filled", required=True, help="SPEF of the same layout extracted with fill")
    parser.add_argument("--limit", type=float, default=1e-4,
                        help="largest drop of a net's capacitance that passes, in pF")
    parser.add_argument("--show", type=int, default=5)
    arguments = parser.parse_args()
    target = f"no_net_loses_over_{arguments.limit * 1e3:g}fF"

    def result(verdict, figure):
        print(f"CHECK {arguments.name} {verdict} {figure} {target}")
        sys.exit(0 if verdict == "PASS" else 1)

    try:
        bare = net_capacitances(arguments.bare)
        filled = net_capacitances(arguments.filled)
    except (OSError, ValueError) as error:
        print(f"fill_capacitance: {error}")
        result("FAIL", "unread_input")

    # Grounded fill beside a wire can only add capacitance. A net that loses some has a fill shape
    # on or touching its wire, which the extractor then counts as part of the ground net.
    faults = []
    missing = sorted(set(bare) ^ set(filled))
    if missing:
        faults.append(f"{len(missing)} nets in one file only, such as {missing[0]}")
    common = sorted(set(bare) & set(filled))
    changes = sorted(((filled[net] - bare[net], net) for net in common), reverse=True)
    bare_total = sum(bare[net] for net in common)
    filled_total = sum(filled[net] for net in common)
    gained = sum(1 for change, _ in changes if change > arguments.limit)
    lost = [(change, net) for change, net in changes if change < -arguments.limit]
    print(f"total {bare_total:.3f} pF without fill, {filled_total:.3f} pF with fill, "
          f"{100 * (filled_total / bare_total - 1):+.2f}% over {len(common)} nets")
    print(f"nets: {gained} gain over {arguments.limit * 1e3:g} fF, {len(lost)} lose over it")
    for change, net in [row for row in changes if row[0] > arguments.limit][:arguments.show]:
        print(f"gain: {net} {bare[net] * 1e3:.2f} fF to {filled[net] * 1e3:.2f} fF")
    for change, net in sorted(lost)[:arguments.show]:
        print(f"loss: {net} {bare[net] * 1e3:.2f} fF to {filled[net] * 1e3:.2f} fF")
    if lost:
        faults.append(f"{len(lost)} nets lose capacitance with fill, so fill touches their wires")
    for fault in faults:
        print(f"FAIL: {fault}")
    figure = f"total={100 * (filled_total / bare_total - 1):+.2f}%,gained={gained},lost={len(lost)}"
    result("FAIL" if faults else "PASS", figure)


if __name__ == "__main__":
    main()
