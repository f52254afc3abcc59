"""Port by port, how far a block's timing view after the ECO lies from the release's."""
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
RELATED = re.compile(r"^\s*related_pin\s*:\s*\"?([^\";]+)\"?\s*;")
KIND = re.compile(r"^\s*timing_type\s*:\s*\"?([^\";]+)\"?\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-0.9eE+]+)\s*;")


def read_view(path):
    """Values of each port's arcs, keyed by (port, related pin, timing type, table), and its capacitance."""
    arcs = defaultdict(list)
    port = related = kind = table = None
    depth = 0
    port_depth = timing_depth = None
    collecting = False
    for line in open(path):
        match = PIN.match(line)
        if match:
            port, port_depth = match.group(1), depth
        elif TIMING.match(line):
            related, kind, timing_depth = None, "combinational", depth
        if port is not None:
            match = RELATED.match(line)
            if match:
                related = match.group(1)
            match = KIND.match(line)
            if match:
                kind = match.group(1)
            match = TABLE.match(line)
            if match and timing_depth is not None:
                table = match.group(1)
            match = CAPACITANCE.match(line)
            if match and timing_depth is None:
                arcs[(port, "", "capacitance", "")].append(float(match.group(1)))
            if "values" in line and table is not None:
                collecting = True
            if collecting:
                arcs[(port, related, kind, table)].extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values", 1)[-1]))
                if ")" in line.split("values", 1)[-1] and line.rstrip().endswith(";"):
                    collecting = False
                    table = None
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if port_depth is not None and depth <= port_depth:
            port, port_depth = None, None
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", type=int, default=10, help="ports to list, largest change first")
    args = parser.parse_args()
    before, after = read_view(args.before), read_view(args.after)
    if not before or not after:
        print("FAIL: no arcs read")
        sys.exit(1)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        print(f"FAIL: the views differ in their arcs: {missing[:5]}")
        sys.exit(1)
    ports = defaultdict(float)
    for key, values in before.items():
        other = after[key]
        if len(values) != len(other):
            # a table whose index the writer chose again is compared by its largest entry
            change = abs(max(values) - max(other))
        else:
            change = max((abs(a - b) for a, b in zip(values, other)), default=0.0)
        ports[key[0]] = max(ports[key[0]], change)
    changed = sorted(ports.items(), key=lambda item: -item[1])
    print(f"ports {len(ports)}, arcs {len(before)}; largest change {changed[0][1]:.4f} ns (or pF) at {changed[0][0]}")
    for name, change in changed[:args.top]:
        print(f"  {name:32s} {change:.4f}")


if __name__ == "__main__":
    main()
