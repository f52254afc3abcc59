#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from sim_common import sram_models, write_file_list

ROOT = Path(__file__).resolve().parent.parent
MACROS = [f"u_part{p}.{name}" for p in range(4) for name in ("u_dict0", "u_dict1", "u_attr")] + \
         ["u_calo_inner", "u_calo_outer"]
PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
REPORT_LIMIT = 50


def write_harness(work):
    # The bench runs as it is. The harness notes the time of every rising clk edge and flags a macro
    # input that changes in any other time step.
    lines = ["`timescale 1ns/1ps", "module sram_pins_tb;", "", "  tb_trf bench ();", "",
             "  realtime edge_time = -1.0;", "  realtime flag_time = -1.0;", "  bit watching = 1'b0;",
             "  int edges = 0;", "  int changes = 0;", "  int flags = 0;", "  int steps = 0;", "",
             "  always @(posedge bench.clk) begin", "    edge_time = $realtime;", "    edges++;",
             "    watching = 1'b1;", "  end", "",
             "  task automatic seen(input string name);",
             "    if (watching) begin",
             "      changes++;",
             "      if ($realtime != edge_time) begin",
             "        flags++;",
             "        if ($realtime != flag_time) begin",
             "          steps++;",
             "          flag_time = $realtime;",
             f"          if (steps <= {REPORT_LIMIT})",
             '            $display("SRAM_PINS off edge: %s and others at %0.3f ns in cycle %0d, last rising edge %0.3f ns",',
             "                     name, $realtime, bench.cycle, edge_time);",
             "        end",
             "      end",
             "    end",
             "  endtask", "",
             "  // MACRO INPUTS"]
    for macro in MACROS:
        for pin in PINS:
            lines.append(f'  always @(bench.dut.{macro}.u_mem.{pin}) seen("{macro} {pin}");')
    lines += ["",
              "  final begin",
              '    $display("SRAM_PINS summary edges %0d changes %0d flags %0d steps %0d", edges, changes, flags, steps);',
              "  end", "", "endmodule"]
    (work / "sram_pins_tb.sv").write_text("\n".join(lines) + "\n")


def sources(rtl):
    files = sorted(Path(rtl).glob("*.sv"))
    package = [f for f in files if f.name == "trf_pkg.sv"]
    return package + [f for f in files if f.name != "trf_pkg.sv"]


def run_case(args, test, rtl_files):
    work = Path(args.work).resolve() / test
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log",):
        (work / stale).unlink(missing_ok=True)
    write_harness(work)
    files = [*rtl_files, ROOT / "tb" / "models" / "sg13g2_slgcp_1.sv", *sram_models(rtl_files),
             ROOT / "tb" / "tb_trf.sv", work / "sram_pins_tb.sv"]
    write_file_list(work / "files.f", files)
    with open(work / "files.f", "a") as listing:
        listing.write(f"+test={test}\n+cases={Path(args.cases).resolve()}\n")
    try:
        with open(work / "sim.log", "w") as log:
            result = subprocess.run([*args.run.split(), str(work), "sram_pins_tb", str(work / "files.f")],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return None, f"{test}: no end in {args.timeout} s, see {work / 'sim.log'}"
    text = (work / "sim.log").read_text(errors="replace")
    summary = re.search(r"SRAM_PINS summary edges (\d+) changes (\d+) flags (\d+) steps (\d+)", text)
    verdict = re.findall(r"^(BENCH PASS|BENCH FAIL)", text, re.M)
    if not summary or not verdict or (code != 0 and verdict[-1] != "BENCH FAIL"):
        return None, f"{test}: the simulation did not finish (exit {code}), see {work / 'sim.log'}"
    edges, changes, flags, steps = map(int, summary.groups())
    for line in re.findall(r"^SRAM_PINS off edge: .*$", text, re.M):
        print(f"{test}: {line[len('SRAM_PINS off edge: '):]}")
    if changes == 0:
        return None, f"{test}: no macro input moved in {edges} edges"
    note = f"{test}: {changes} changes of macro inputs over {edges} rising edges, {flags} between edges in {steps} time steps"
    return flags, f"{note} (the bench itself says {verdict[-1]})"


def main():
    parser = argparse.ArgumentParser(description="Run bench cases and flag any SRAM macro input that changes "
                                                 "in a time step without a rising edge of clk.")
    parser.add_argument("--name", required=True, help="name of the check in the result line")
    parser.add_argument("--test", action="append", required=True, help="case name, as tests/cases/NAME.mem")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL sources")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each case")
    parser.add_argument("--run", required=True, help="simulator runner: called with the work folder, the top and the file list")
    args = parser.parse_args()

    target = "0_changes_off_edge"
    rtl_files = sources(args.rtl)
    missing = [str(path) for path in [Path(args.cases) / f"{test}.mem" for test in args.test]
               + [ROOT / "tb" / "tb_trf.sv"] if not path.is_file()]
    if not rtl_files:
        missing.append(f"{args.rtl}/*.sv")
    if missing:
        for path in missing:
            print(f"note: missing {path}")
        print(f"CHECK {args.name} FAIL missing_input {target}")
        return 1

    total = 0
    broken = False
    for test in args.test:
        flags, note = run_case(args, test, rtl_files)
        print(note)
        if flags is None:
            broken = True
        else:
            total += flags
    if broken:
        print(f"CHECK {args.name} FAIL simulation_incomplete {target}")
        return 1
    verdict = "PASS" if total == 0 else "FAIL"
    if total:
        print(f"FAIL: {total} changes of SRAM inputs between clock edges")
    print(f"CHECK {args.name} {verdict} {total}_changes_off_edge {target}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
