#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

from sim_common import cell_models, module_ports, sram_models, write_file_list

PERIOD_NS = 50.0
HELD_HIGH = {"rst_n", "presetn", "scan_en", "test_mode"}
CLOCKS = {"clk", "pclk"}


def parse_ranges(text):
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))
    return chains


def stub_module(ports, name):
    """A black box with the ports of a hardened block, whose outputs float."""
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} wire " + (f"[{width - 1}:0] " if width > 1 else "") + port
                            for port, direction, width in ports))
    lines.append(");\nendmodule")
    return "\n".join(lines) + "\n"


def write_bench(work, top, ports, cycles):
    width = next((w for p, d, w in ports if p == "scan_in"), 0)
    if not width or not any(p == "scan_out" for p, _, _ in ports):
        raise SystemExit(f"scan_shift: {top} has no scan_in and scan_out ports")
    clocks = [p for p, _, _ in ports if p in CLOCKS]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  localparam int WIDTH = {width};",
             f"  localparam int CYCLES = {cycles};", f"  localparam real HALF = {PERIOD_NS / 2};",
             "  logic [WIDTH-1:0] pattern [CYCLES];", "  logic [WIDTH-1:0] scan_in;", "  wire [WIDTH-1:0] scan_out;",
             "  logic clock = 1'b0;", "  integer dump;"]
    connections = []
    for port, direction, size in ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in CLOCKS:
            connections.append(f".{port}(clock)")
        elif direction == "input":
            connections.append(f".{port}(1'b{int(port in HELD_HIGH)})" if size == 1
                               else f".{port}({{{size}{{1'b0}}}})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines += [
        "",
        "  // SHIFT",
        "  // Inputs change at the falling edge and outputs are read just before the rising edge, so that",
        "  // a chain of n flops gives back each bit n cycles after it went in.",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    dump = $fopen("scan_out.txt", "w");',
        "    scan_in = '0;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #(HALF);",
        "      clock = 1'b0;",
        "      scan_in = pattern[cycle];",
        "      #(HALF - 1.0);",
        '      $fwrite(dump, "%b\\n", scan_out);',
        "      #1.0;",
        "      clock = 1'b1;",
        "    end",
        "    $fclose(dump);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    return width, clocks


def chain_delay(sent, seen, longest):
    """The number of cycles after which the chain returns the sent bits unchanged, or None."""
    for delay in range(0, min(longest, len(sent) - 1) + 1):
        if all(seen[t] == sent[t - delay] for t in range(delay, len(sent))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a netlist in simulation.")
    parser.add_argument("--name", required=True, help="name of the check in the result line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlists, the top's first")
    parser.add_argument("--stub", action="append", default=[], help="MODULE=NETLIST: a hardened block left as a black box")
    parser.add_argument("--chains", required=True, help="scan ports to check, such as 0-15 or 64-79")
    parser.add_argument("--limit", type=int, default=450, help="most flops in a chain")
    parser.add_argument("--work", required=True, help="folder for the bench, the pattern and the simulator's output")
    parser.add_argument("--run", required=True, help="simulator runner: called with the work folder, the top and the file list")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "sim.log"):
        (work / stale).unlink(missing_ok=True)
    for netlist in args.netlist:
        if not Path(netlist).is_file():
            print(f"CHECK {args.name} FAIL no_netlist_{netlist} all_intact_longest<={args.limit}")
            return 1

    # BENCH AND PATTERN
    # The pattern runs 150 cycles past the longest allowed chain, so that a chain at the limit still
    # returns enough bits to tell its length.
    cycles = args.limit + 150
    ports = module_ports(args.netlist[:1], args.top)
    width, _ = write_bench(work, args.top, ports, cycles)
    chains = parse_ranges(args.chains)
    if max(chains) >= width:
        raise SystemExit(f"scan_shift: {args.top} has {width} scan ports, chain {max(chains)} asked for")
    draw = random.Random(args.seed)
    pattern = [[draw.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    stubs = []
    for entry in args.stub:
        module, _, netlist = entry.partition("=")
        stub = work / f"{module}_stub.v"
        stub.write_text(stub_module(module_ports([netlist], module), module))
        stubs.append(stub)
    files = [*cell_models(), *sram_models(args.netlist), *stubs, *args.netlist, work / "scan_shift_tb.sv"]
    write_file_list(work / "files.f", files)

    # SIMULATION
    with open(work / "sim.log", "w") as log:
        result = subprocess.run([*args.run.split(), str(work), "scan_shift_tb", str(work / "files.f")],
                                stdout=log, stderr=subprocess.STDOUT)
    dump = work / "scan_out.txt"
    if result.returncode != 0 or not dump.is_file():
        print(f"note: the simulator exited {result.returncode}; see {work / 'sim.log'}")
        print(f"CHECK {args.name} FAIL simulation_did_not_run all_intact_longest<={args.limit}")
        return 1
    rows = [line.strip() for line in dump.read_text().splitlines() if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        print(f"CHECK {args.name} FAIL simulator_gave_{len(rows)}_of_{cycles}_rows all_intact_longest<={args.limit}")
        return 1

    # CHAINS
    faults, lengths = [], {}
    for chain in chains:
        sent = [str(row[chain]) for row in pattern]
        seen = [row[width - 1 - chain] for row in rows]
        delay = chain_delay(sent, seen, cycles - 100)
        if delay is None:
            inverted = chain_delay(["1" if b == "0" else "0" for b in sent], seen, cycles - 100)
            if inverted is not None:
                faults.append(f"chain {chain} returns the pattern inverted after {inverted} cycles")
            else:
                unknown = sum(bit not in "01" for bit in seen[-100:])
                faults.append(f"chain {chain} does not return the pattern within {cycles - 100} cycles"
                              + (f" ({unknown} of the last 100 bits unknown)" if unknown else ""))
            continue
        lengths[chain] = delay
        if delay == 0:
            faults.append(f"chain {chain} holds no flop")
        elif delay > args.limit:
            faults.append(f"chain {chain} holds {delay} flops, over {args.limit}")
        print(f"chain {chain}: {delay} flops")
    for fault in faults:
        print(f"FAIL: {fault}")
    longest = max(lengths.values(), default=0)
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK {args.name} {verdict} {len(lengths)}/{len(chains)}_chains_intact_longest_{longest} "
          f"all_intact_longest<={args.limit}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
