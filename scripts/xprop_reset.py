#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

from sim_common import cell_models, module_ports, sram_models, write_file_list

RESET_CYCLES = 16
CHECK_CYCLES = 200


def write_bench(work, top, ports, clocks, resets, watched):
    names = {port for port, _, _ in ports}
    missing = [name for name in [*clocks, *resets, *watched] if name not in names]
    if missing:
        raise SystemExit(f"xprop_reset: {top} has no port {', '.join(missing)}")
    fastest = min(clocks, key=clocks.get)
    lines = ["`timescale 1ns/1ps", "module xprop_tb;"]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [f"  logic {reset} = 1'b0;" for reset in resets]
    lines += [f"  wire {name};" for name in watched]
    lines.append("  integer dump;")
    connections = []
    for port, direction, _ in ports:
        if port in clocks or port in resets or port in watched:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("")
    lines.append("  // CLOCKS")
    lines += [f"  always #({period / 2:g}) {clock} = ~{clock};" for clock, period in clocks.items()]
    fields = " ".join(["%b"] * len(watched))
    lines += [
        "",
        "  // RESET, THEN WATCH",
        "  // Every register starts unknown. The resets are released together, off the clock edges.",
        "  initial begin",
        '    dump = $fopen("watch.txt", "w");',
        f"    repeat ({RESET_CYCLES}) @(posedge {fastest});",
        "    #1;",
        *[f"    {reset} = 1'b1;" for reset in resets],
        f"    repeat ({CHECK_CYCLES}) begin",
        f"      @(negedge {fastest});",
        f'      $fwrite(dump, "{fields}\\n", {", ".join(watched)});',
        "    end",
        "    $fclose(dump);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "xprop_tb.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Start a design from unknown state, apply its resets and look for unknown control outputs.")
    parser.add_argument("--name", required=True, help="name of the check in the result line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", action="append", required=True, help="RTL or netlist files")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset port")
    parser.add_argument("--watch", required=True, help="comma-separated control outputs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="simulator runner: called with the work folder, the top and the file list")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("watch.txt", "sim.log"):
        (work / stale).unlink(missing_ok=True)
    watched = args.watch.split(",")
    target = f"no_X_in_{CHECK_CYCLES}_cycles"
    for source in args.source:
        if not Path(source).is_file():
            print(f"CHECK {args.name} FAIL no_source_{source} {target}")
            return 1

    clocks = {}
    for entry in args.clock:
        clock, _, period = entry.partition("=")
        clocks[clock] = float(period)
    write_bench(work, args.top, module_ports(args.source, args.top), clocks, args.reset, watched)
    files = [*cell_models(), *sram_models(args.source), *args.source, work / "xprop_tb.sv"]
    write_file_list(work / "files.f", files)

    with open(work / "sim.log", "w") as log:
        result = subprocess.run([*args.run.split(), str(work), "xprop_tb", str(work / "files.f")],
                                stdout=log, stderr=subprocess.STDOUT)
    dump = work / "watch.txt"
    rows = [line.split() for line in dump.read_text().splitlines()] if dump.is_file() else []
    if result.returncode != 0 or len(rows) != CHECK_CYCLES or any(len(row) != len(watched) for row in rows):
        print(f"note: the simulator exited {result.returncode} after {len(rows)} of {CHECK_CYCLES} cycles; see {work / 'sim.log'}")
        print(f"CHECK {args.name} FAIL simulation_incomplete {target}")
        return 1

    unknown = {}
    for cycle, row in enumerate(rows):
        for name, value in zip(watched, row):
            if value not in ("0", "1"):
                unknown.setdefault(name, []).append(cycle)
    for name in watched:
        if name in unknown:
            cycles = unknown[name]
            print(f"FAIL: {name} is unknown in {len(cycles)} cycles after the reset, first in cycle {cycles[0]}")
        else:
            print(f"{name}: known in all {CHECK_CYCLES} cycles after the reset")
    figure = "unknown:" + ",".join(sorted(unknown)) if unknown else f"{len(watched)}_outputs_known"
    print(f"CHECK {args.name} {'FAIL' if unknown else 'PASS'} {figure} {target}")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
