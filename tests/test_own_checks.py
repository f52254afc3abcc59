import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"
SLOW_CELLS = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


def tool_command(variable):
    """A runner command as the make include of the tools defines it; the environment may override it."""
    if os.environ.get(variable):
        return os.environ[variable]
    printer = f"print:\n\t@echo $({variable})\n"
    threads = os.environ.get("THREADS", "4")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print", f"THREADS={threads}"],
                            input=printer, cwd=ROOT, capture_output=True, text=True)
    command = result.stdout.strip()
    if not command:
        pytest.fail(f"{variable} is not defined in tools/tools.mk")
    return command


def run(arguments, env=None):
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, env={**os.environ, **(env or {})})
    lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    assert len(lines) == 1, result.stdout + result.stderr
    return result.returncode, lines[0].split()[2], result.stdout


def python(script, *arguments):
    return run([sys.executable, str(SCRIPTS / script), *map(str, arguments)])


# TIMING CHECKS
def timing_check(script, log, env):
    """Runs a timing check script in the router with env and returns its exit code, verdict and log."""
    command = tool_command("PNR_RUN").split() + ["-log", str(log), str(SCRIPTS / script)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env={**os.environ, **env})
    text = log.read_text() if log.exists() else result.stdout
    lines = [line for line in text.splitlines() if line.startswith("CHECK ")]
    assert len(lines) == 1, text
    return result.returncode, lines[0].split()[2], text


# FLAT TIMING
def flat_timing(tmp_path, part="flat_part", part_spef=None, sdc=None):
    log = tmp_path / "flat.log"
    env = {"FLAT_NAME": "flat_case", "FLAT_CORNER": "slow", "FLAT_TOP": "case_top",
           "FLAT_LEFS": f"{TECH_LEF} {CELL_LEF}", "FLAT_LIBS": str(SLOW_CELLS),
           "FLAT_NETLISTS": f"{CASES / 'flat_top.v'} {CASES / (part + '.v')}", "FLAT_SDC": str(sdc or CASES / "flat_top.sdc"),
           "FLAT_TOP_SPEF": str(CASES / "flat_top.spef"),
           "FLAT_BLOCK_SPEF": str(part_spef or CASES / (part + ".spef")), "FLAT_BLOCK_INSTANCES": "u_part0",
           "FLAT_MACRO_CLOCK_PINS": "RM_IHPSG13_* A_CLK"}
    return timing_check("flat_timing.tcl", log, env)


def test_flat_timing_passes_on_balanced_case(tmp_path):
    code, verdict, text = flat_timing(tmp_path)
    assert (code, verdict) == (0, "PASS"), text


def test_flat_timing_fails_on_slow_transition(tmp_path):
    sdc = tmp_path / "tight.sdc"
    sdc.write_text((CASES / "flat_top.sdc").read_text() + "set_max_transition 0.01 [current_design]\n")
    code, verdict, text = flat_timing(tmp_path, sdc=sdc)
    assert (code, verdict) == (1, "FAIL"), text
    assert re.search(r"^transition worst slack -\S+ ns at \S+ \(\S+ ns against 0.0100 ns\), [1-9]\d* pins", text, re.M), text
    assert re.search(r"^FAIL: [1-9]\d* pins over their transition limit", text, re.M), text


def test_flat_timing_fails_on_skewed_partition(tmp_path):
    code, verdict, text = flat_timing(tmp_path, part="flat_part_skewed")
    assert (code, verdict) == (1, "FAIL")
    assert "FAIL: clock clk skew" in text
    assert "FAIL: hold WNS" in text


def part_spef_without(tmp_path, net):
    text = (CASES / "flat_part.spef").read_text()
    start = text.index(f"*D_NET {net} ")
    end = text.index("*END", start) + len("*END\n")
    spef = tmp_path / "part.spef"
    spef.write_text(text[:start] + text[end:])
    return spef


def test_flat_timing_fails_on_net_left_out_of_spef(tmp_path):
    code, verdict, text = flat_timing(tmp_path, part_spef=part_spef_without(tmp_path, "mid"))
    assert (code, verdict) == (1, "FAIL"), text
    assert "unannotated: u_part0/logic_buf/X" in text
    assert "FAIL: 1 drivers without parasitics" in text


def test_flat_timing_fails_on_boundary_net_left_out_of_partition_spef(tmp_path):
    # The timer's own annotation report counts this net as annotated from the top's side alone.
    code, verdict, text = flat_timing(tmp_path, part_spef=part_spef_without(tmp_path, "d"))
    assert (code, verdict) == (1, "FAIL"), text
    assert "Found 0 unannotated drivers" in text and "Found 0 partially unannotated drivers" in text
    assert "boundary: u_part0/d has no parasitics for net d in the partition's file" in text
    assert "FAIL: 1 sides of partition pins without parasitics" in text


def test_flat_timing_fails_without_parasitics(tmp_path):
    code, verdict, text = flat_timing(tmp_path, part_spef=tmp_path / "missing.spef")
    assert (code, verdict) == (1, "FAIL")
    assert "no parasitics" in text


# CLOCK TRANSITION
def clock_transition(tmp_path, spef=None):
    log = tmp_path / "transition.log"
    env = {"TRANSITION_NAME": "transition_case", "TRANSITION_TOP": "case_part", "TRANSITION_LIMIT": "0.45",
           "TRANSITION_LEFS": f"{TECH_LEF} {CELL_LEF}", "TRANSITION_LIBS": str(SLOW_CELLS),
           "TRANSITION_NETLIST": str(CASES / "flat_part.v"), "TRANSITION_SDC": str(CASES / "transition_part.sdc"),
           "TRANSITION_SPEF": str(spef or CASES / "flat_part.spef")}
    return timing_check("clock_transition.tcl", log, env)


def edited_spef(tmp_path, edit):
    """The case's SPEF with its clock leaf net changed by edit, a function of the net's text."""
    text = (CASES / "flat_part.spef").read_text()
    start = text.index("*D_NET clk_leaf ")
    end = text.index("*END", start) + len("*END\n")
    path = tmp_path / "case.spef"
    path.write_text(text[:start] + edit(text[start:end]) + text[end:])
    return path


def test_clock_transition_passes_on_light_tree(tmp_path):
    code, verdict, text = clock_transition(tmp_path)
    assert (code, verdict) == (0, "PASS"), text
    assert "clock clk: 3 input pins" in text


def test_clock_transition_fails_on_loaded_leaf_net(tmp_path):
    # 0.4 pF at each node of the leaf net puts both flip-flop clock pins far over the limit.
    spef = edited_spef(tmp_path, lambda net: net.replace(" 0.002\n", " 0.4\n"))
    code, verdict, text = clock_transition(tmp_path, spef)
    assert (code, verdict) == (1, "FAIL"), text
    assert "FAIL: 2 clock input pins over 0.45 ns" in text
    assert "at first/CLK (sg13g2_dfrbpq_1)" in text and "at second/CLK (sg13g2_dfrbpq_1)" in text


def test_clock_transition_fails_on_unextracted_clock_net(tmp_path):
    spef = edited_spef(tmp_path, lambda net: "")
    code, verdict, text = clock_transition(tmp_path, spef)
    assert (code, verdict) == (1, "FAIL"), text
    assert "FAIL: clock net of clkbuf/X has no or partial parasitics" in text


def test_clock_transition_fails_without_parasitics(tmp_path):
    code, verdict, text = clock_transition(tmp_path, tmp_path / "missing.spef")
    assert (code, verdict) == (1, "FAIL")
    assert "missing_inputs" in text


# HOLD BUFFERS
def test_hold_share_passes_under_limit():
    code, verdict, out = python("hold_share.py", "--name", "hold_case", "--def", CASES / "trunk_good.def",
                                "--lef", TECH_LEF, "--lef", CELL_LEF)
    assert (code, verdict) == (0, "PASS"), out
    assert "1 hold cells" in out


def test_hold_share_fails_over_limit():
    code, verdict, out = python("hold_share.py", "--name", "hold_case", "--def", CASES / "hold_bad.def",
                                "--lef", TECH_LEF, "--lef", CELL_LEF)
    assert (code, verdict) == (1, "FAIL")
    assert "19.44%" in out


# STATIC IR DROP
def ir_share(top_report):
    return python("ir_share.py", "--name", "ir_case", "--level", f"trf_part={CASES / 'ir_part.json'}",
                  "--level", f"trf_top={CASES / top_report}")


def test_ir_share_passes_within_shares():
    code, verdict, out = ir_share("ir_top.json")
    assert (code, verdict) == (0, "PASS"), out
    assert "VDD: trf_part 0.610%, trf_top 0.820%, sum 1.430%" in out


def test_ir_share_fails_on_level_over_share():
    code, verdict, out = ir_share("ir_top_over.json")
    assert (code, verdict) == (1, "FAIL")
    assert "trf_top drops 1.120% on VDD, over 1%" in out


def test_ir_share_fails_on_missing_figure():
    code, verdict, out = ir_share("ir_top_unrun.json")
    assert (code, verdict) == (1, "FAIL")
    assert "has no ir check" in out


# CLOCK TRUNKS
def clock_trunks(case):
    return python("clock_trunks.py", "--name", "trunk_case", "--def", CASES / case, "--lef", TECH_LEF, "--lef", CELL_LEF)


def test_clock_trunks_pass_on_wide_upper_layers():
    code, verdict, out = clock_trunks("trunk_good.def")
    assert (code, verdict) == (0, "PASS"), out
    assert "99.4%" in out


def test_clock_trunks_fail_at_default_width():
    code, verdict, out = clock_trunks("trunk_bad.def")
    assert (code, verdict) == (1, "FAIL")
    assert "49.1%" in out


def test_clock_trunks_fail_without_routing():
    code, verdict, out = clock_trunks("hold_bad.def")
    assert (code, verdict) == (1, "FAIL")
    assert "no_routed_clock_trunk" in out


# SCAN SHIFT
def scan_shift(tmp_path, top, limit=4):
    return python("scan_shift.py", "--name", "scan_case", "--top", top, "--netlist", CASES / "scan_case.v",
                  "--chains", "0-1", "--limit", limit, "--work", tmp_path / "scan", "--run", tool_command("SIM_BENCH"))


def test_scan_shift_passes_on_intact_chains(tmp_path):
    code, verdict, out = scan_shift(tmp_path, "scan_good")
    assert (code, verdict) == (0, "PASS"), out
    assert "chain 0: 2 flops" in out and "chain 1: 1 flops" in out


def test_scan_shift_fails_on_broken_and_inverted_chains(tmp_path):
    code, verdict, out = scan_shift(tmp_path, "scan_bad")
    assert (code, verdict) == (1, "FAIL")
    assert "chain 0 does not return the pattern" in out
    assert "chain 1 returns the pattern inverted" in out


def test_scan_shift_fails_on_long_chain(tmp_path):
    code, verdict, out = scan_shift(tmp_path, "scan_good", limit=1)
    assert (code, verdict) == (1, "FAIL")
    assert "chain 0 holds 2 flops, over 1" in out


# FOUR-STATE RESET
def xprop(tmp_path, top):
    return python("xprop_reset.py", "--name", "xprop_case", "--top", top, "--source", CASES / "xprop_case.sv",
                  "--clock", "clk=7.14", "--reset", "rst_n", "--watch", "road_valid", "--work", tmp_path / "xprop",
                  "--run", tool_command("SIM_BENCH"))


def test_xprop_passes_on_reset_output(tmp_path):
    code, verdict, out = xprop(tmp_path, "xprop_good")
    assert (code, verdict) == (0, "PASS"), out


def test_xprop_fails_on_unreset_output(tmp_path):
    code, verdict, out = xprop(tmp_path, "xprop_bad")
    assert (code, verdict) == (1, "FAIL")
    assert "road_valid is unknown in 200 cycles" in out


# SCAN CHAINS PER CLOCK
def chain_count(targets):
    return python("chain_count.py", "--name", "chains_case", "--level", "trf_part", "--def", CASES / "part_good.def",
                  "--lef", CASES / "part_cells.lef", "--targets", CASES / targets)


def test_chain_count_passes_on_planned_chains():
    code, verdict, out = chain_count("part_targets.json")
    assert (code, verdict) == (0, "PASS"), out
    assert "clk:1" in out


def test_chain_count_fails_on_missing_chain():
    code, verdict, out = chain_count("chain_targets_two.json")
    assert (code, verdict) == (1, "FAIL")
    assert "1 chains on clk, target 2" in out


# LIBERTY AGAINST LAYOUT
# The small partition's view is written as the hand-off stage writes a level's: bare from the constraints
# with their derates, then the clock-to-output arcs derated.
LIBERTY_MODEL = """
read_lef $::env(CASE_TECH_LEF)
read_lef $::env(CASE_CELL_LEF)
read_liberty $::env(CASE_LIB)
read_verilog $::env(CASE_NETLIST)
link_design case_part
read_spef $::env(CASE_SPEF)
read_sdc $::env(CASE_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name case_part_slow_derated $::env(CASE_OUT)
"""


@pytest.fixture(scope="module")
def case_liberty(tmp_path_factory):
    work = tmp_path_factory.mktemp("liberty_case")
    script = work / "model.tcl"
    script.write_text(LIBERTY_MODEL)
    bare = work / "case_part_bare.lib"
    env = {"CASE_TECH_LEF": str(TECH_LEF), "CASE_CELL_LEF": str(CELL_LEF), "CASE_LIB": str(SLOW_CELLS),
           "CASE_NETLIST": str(CASES / "flat_part.v"), "CASE_SPEF": str(CASES / "flat_part.spef"),
           "CASE_SDC": str(CASES / "liberty_part.sdc"), "CASE_OUT": str(bare)}
    command = tool_command("PNR_RUN").split() + ["-log", str(work / "model.log"), str(script)]
    subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env={**os.environ, **env})
    assert bare.is_file(), (work / "model.log").read_text()
    view = work / "case_part_slow.lib"
    subprocess.run([sys.executable, str(SCRIPTS / "derate_views.py"), "model", str(bare), str(view),
                    "--early", "0.95", "--late", "1.1", "--name", "case_part_slow_derated"], check=True, cwd=ROOT)
    return view


def liberty_vs_layout(tmp_path, view):
    return python("liberty_vs_layout.py", "--name", "liberty_case", "--level", "case_part", "--corner", "slow",
                  "--netlist", CASES / "flat_part.v", "--spef", CASES / "flat_part.spef",
                  "--sdc", CASES / "liberty_part.sdc", "--lef", TECH_LEF, "--lef", CELL_LEF, "--lib", SLOW_CELLS,
                  "--cell-lib", view, "--cell-lef", CASES / "case_part.lef", "--tolerance", "0.010",
                  "--timer", tool_command("PNR_RUN"), "--work", tmp_path / "work")


def shifted_setup(view, path, shift):
    """A copy of the view with every value of the d pin's setup arc raised by shift (ns)."""
    lines = view.read_text().splitlines(keepends=True)
    out, in_pin, in_setup = [], False, False
    for line in lines:
        if 'pin("d")' in line:
            in_pin = True
        elif in_pin and line.strip().startswith("pin("):
            in_pin = False
        if in_pin and "timing_type : setup_rising" in line:
            in_setup = True
        if in_setup and ("values" in line or line.lstrip().startswith('"')):
            line = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) + shift:.5f}", line)
        if in_setup and line.strip() == "}" and "constraint" not in line and out and out[-1].strip() == "}":
            in_setup = False
        out.append(line)
    path.write_text("".join(out))
    assert path.read_text() != view.read_text()
    return path


def test_liberty_matches_layout(tmp_path, case_liberty):
    code, verdict, text = liberty_vs_layout(tmp_path, case_liberty)
    assert (code, verdict) == (0, "PASS"), text


def test_liberty_fails_on_shifted_setup_arc(tmp_path, case_liberty):
    bad = shifted_setup(case_liberty, tmp_path / "case_part_bad.lib", 0.05)
    code, verdict, text = liberty_vs_layout(tmp_path, bad)
    assert (code, verdict) == (1, "FAIL"), text
    assert "over table d setup" in text and "over between d setup" in text, text
    assert "over table d hold" not in text, text


def test_liberty_fails_on_missing_view(tmp_path):
    code, verdict, text = liberty_vs_layout(tmp_path, tmp_path / "missing.lib")
    assert (code, verdict) == (1, "FAIL"), text


def test_liberty_difference_at_tolerance_is_not_over():
    sys.path.insert(0, str(SCRIPTS))
    import liberty_vs_layout
    layout = {("q", "clock_to_output_min"): (5.4922, "clk")}
    liberty = {("q", "clock_to_output_min"): (5.4822, "clk")}
    differences, misses, _ = liberty_vs_layout.compare(layout, liberty, 0.010)
    assert not misses and differences[0][4] == 0.0
    liberty = {("q", "clock_to_output_min"): (5.4821, "clk")}
    differences, _, _ = liberty_vs_layout.compare(layout, liberty, 0.010)
    assert differences[0][4] == 0.0001


# HAND-OFF VIEW SETUP TABLES
# A model with one setup table, rows by clock slew and columns by data slew, raised column by column, and one
# clock-to-output arc.
SETUP_MODEL = """library (case_part_slow) {
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1,0.3");
    index_2("0,0.1,0.3");
  }
  cell ("case_part") {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.10000,0.12000,0.15000",\\
 "0.09000,0.11000,0.14000",\\
 "0.08000,0.10000,0.13000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("0.50000");
        }
      }
    }
  }
}
"""


def setup_model(tmp_path, figures):
    model = tmp_path / "model.lib"
    model.write_text(SETUP_MODEL)
    figures_file = tmp_path / "figures.txt"
    figures_file.write_text("".join(f"d clk setup_rising rise {column} {value}\n" for column, value in figures))
    result = subprocess.run([sys.executable, str(SCRIPTS / "derate_views.py"), "model", str(model), str(tmp_path / "out.lib"),
                             "--early", "1", "--late", "1", "--name", "case_part_slow_derated",
                             "--setup-figures", str(figures_file)], cwd=ROOT, capture_output=True, text=True)
    return result


def test_setup_columns_raised_to_layout(tmp_path):
    axes = tmp_path / "axes.txt"
    (tmp_path / "model.lib").write_text(SETUP_MODEL)
    subprocess.run([sys.executable, str(SCRIPTS / "derate_views.py"), "axes", str(tmp_path / "model.lib"), str(axes)],
                   check=True, cwd=ROOT)
    assert axes.read_text().split() == ["d", "0", "0", "0.1", "0.3"]
    result = setup_model(tmp_path, [(0, 0.1), (1, 0.13), (2, 0.1)])
    assert result.returncode == 0, result.stderr
    assert "1 setup tables raised, most 10.0 ps at d" in result.stdout
    text = (tmp_path / "out.lib").read_text()
    assert '"0.1,0.13,0.15"' in text and '"0.09,0.12,0.14"' in text and '"0.08,0.11,0.13"' in text, text


def test_setup_raise_fails_on_partial_figures(tmp_path):
    result = setup_model(tmp_path, [(0, 0.1), (1, 0.13)])
    assert result.returncode != 0
    assert "only some columns" in result.stderr


# HAND-OFF VIEW CLOCK-TO-OUTPUT TABLES
# A model with an output whose late and early clock-to-output arcs have tables by clock slew and load, the
# first load being the pin's own capacitance.
OUTPUT_MODEL = """library (case_part_slow) {
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.2");
    index_2("0.004,0.1");
  }
  cell ("case_part") {
    pin("q") {
      direction : output;
      capacitance : 0.004;
      rise_capacitance : 0.004;
      fall_capacitance : 0.004;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("0.40000,0.50000",\\
 "0.42000,0.52000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("0.60000,0.70000",\\
 "0.62000,0.72000");
        }
      }
    }
  }
}
"""


def output_model(tmp_path, points):
    model = tmp_path / "model.lib"
    model.write_text(OUTPUT_MODEL)
    arrivals = tmp_path / "arrivals.txt"
    arrivals.write_text("".join(f"q clk rising_edge {side} rise {row} {column} {value}\n"
                                for side, row, column, value in points))
    return subprocess.run([sys.executable, str(SCRIPTS / "derate_views.py"), "model", str(model),
                           str(tmp_path / "out.lib"), "--early", "1", "--late", "2", "--name", "case_part_slow_derated",
                           "--output-figures", str(arrivals)], cwd=ROOT, capture_output=True, text=True)


def test_output_tables_listed_with_loads(tmp_path):
    (tmp_path / "model.lib").write_text(OUTPUT_MODEL)
    axes = tmp_path / "outputs.txt"
    subprocess.run([sys.executable, str(SCRIPTS / "derate_views.py"), "outputs", str(tmp_path / "model.lib"),
                    str(axes)], check=True, cwd=ROOT)
    assert axes.read_text().splitlines() == ["q clk rising_edge early rise 0.004 0,0.2 0.004,0.1",
                                             "q clk rising_edge late rise 0.004 0,0.2 0.004,0.1"]


def test_output_tables_written_from_layout(tmp_path):
    points = [(side, row, column, base + 0.1 * column + 0.01 * row)
              for side, base in (("early", 0.3), ("late", 0.55)) for row in (0, 1) for column in (0, 1)]
    result = output_model(tmp_path, points)
    assert result.returncode == 0, result.stderr
    assert "2 clock-to-output tables written from the layout, largest change 110.0 ps at q" in result.stdout
    text = (tmp_path / "out.lib").read_text()
    # The early table as measured, the late one measured and then doubled by its derate.
    assert '"0.3,0.4"' in text and '"0.31,0.41"' in text, text
    assert '"1.1,1.3"' in text and '"1.12,1.32"' in text, text


def test_output_tables_fail_on_missing_point(tmp_path):
    points = [(side, row, column, 0.5) for side in ("early", "late") for row in (0, 1) for column in (0, 1)]
    result = output_model(tmp_path, points[:-1])
    assert result.returncode != 0
    assert "no layout figure for 1 points of the late rise clock-to-output table of q" in result.stderr


# FILL AGAINST WIRES
def small_spef(tmp_path, name, capacitances):
    """A SPEF file of two-pin nets with the given total capacitances in pF, the first one by name map."""
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "case"', "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "",
             "*NAME_MAP", "*1 a", ""]
    for index, (net, capacitance) in enumerate(capacitances.items()):
        lines += [f"*D_NET {'*1' if index == 0 else net} {capacitance}", "*CAP", f"1 {net}:1 {capacitance}", "*END", ""]
    path = tmp_path / name
    path.write_text("\n".join(lines))
    return path


def fill_capacitance(tmp_path, filled):
    bare = small_spef(tmp_path, "bare.spef", {"a": 0.010, "b": 0.020})
    return python("fill_capacitance.py", "--name", "fill_case", "--bare", bare,
                  "--filled", small_spef(tmp_path, "filled.spef", filled))


def test_fill_capacitance_passes_on_grounded_neighbours(tmp_path):
    code, verdict, out = fill_capacitance(tmp_path, {"a": 0.012, "b": 0.020})
    assert (code, verdict) == (0, "PASS"), out
    assert "gain: a 10.00 fF to 12.00 fF" in out


def test_fill_capacitance_fails_on_fill_over_wire(tmp_path):
    code, verdict, out = fill_capacitance(tmp_path, {"a": 0.012, "b": 0.016})
    assert (code, verdict) == (1, "FAIL"), out
    assert "loss: b 20.00 fF to 16.00 fF" in out
    assert "FAIL: 1 nets lose capacitance with fill" in out


def test_fill_capacitance_fails_on_missing_net(tmp_path):
    code, verdict, out = fill_capacitance(tmp_path, {"a": 0.012})
    assert (code, verdict) == (1, "FAIL"), out
    assert "FAIL: 1 nets in one file only, such as b" in out


# TIMING WITH FILL
def side_by_side(tmp_path, without, filled):
    logs = []
    for name, text in (("bare.log", without), ("filled.log", filled)):
        if text is not None:
            (tmp_path / name).write_text(text)
        logs.append(tmp_path / name)
    return python("fill_side_by_side.py", "--name", "fill_case", "--target", "slack>=0", "--without", logs[0],
                  "--with", logs[1])


def test_side_by_side_passes_when_both_pass(tmp_path):
    code, verdict, out = side_by_side(tmp_path, "CHECK a PASS setup=0.085/0.000,hold=0.023/0.000 slack>=0\n",
                                      "CHECK b PASS setup=0.050/0.000,hold=0.014/0.000 slack>=0\n")
    assert (code, verdict) == (0, "PASS"), out
    assert re.search(r"^setup\s+0.085/0.000\s+0.050/0.000$", out, re.M), out


def test_side_by_side_fails_on_hold_without_fill(tmp_path):
    code, verdict, out = side_by_side(tmp_path, "FAIL: hold WNS -0.004 ns\nCHECK a FAIL setup=0.085/0.000,hold=-0.004/-0.004 slack>=0\n",
                                      "CHECK b PASS setup=0.050/0.000,hold=0.010/0.000 slack>=0\n")
    assert (code, verdict) == (1, "FAIL"), out
    assert "FAIL: without fill: hold WNS -0.004 ns" in out


def test_side_by_side_fails_on_missing_run(tmp_path):
    code, verdict, out = side_by_side(tmp_path, "CHECK a PASS setup=0.085/0.000 slack>=0\n", None)
    assert (code, verdict) == (1, "FAIL"), out
    assert "FAIL: with fill:" in out and "cannot be read" in out


# EXTRACTION WITH FILL
# The trunk case with a ground net and one Metal5 fill shape, either 1.6 um beside the Metal5 wire of
# clknet_0_clk or across it.
RCX_RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"


def filled_case(tmp_path, fill, layer="Metal5"):
    # The open reader refuses a rule without every layer, so the wires take the default width.
    text = (CASES / "trunk_good.def").read_text()
    text = re.sub(r"NONDEFAULTRULES.*?END NONDEFAULTRULES\n", "", text, flags=re.S)
    text = text.replace(" + NONDEFAULTRULE trf_clock_trunk", "")
    text = text.replace("END DESIGN", f"SPECIALNETS 1 ;\n    - VSS + USE GROUND ;\nEND SPECIALNETS\n"
                                      f"FILLS 1 ;\n    - LAYER {layer} RECT {fill} ;\nEND FILLS\nEND DESIGN")
    path = tmp_path / "filled.def"
    path.write_text(text)
    return path


def extract(tmp_path, def_file, with_fill):
    out = tmp_path / ("filled" if with_fill else "bare")
    env = {"PARASITICS_LEFS": f"{TECH_LEF} {CELL_LEF}", "PARASITICS_DEF": str(def_file),
           "PARASITICS_RULES": str(RCX_RULES), "PARASITICS_FILL": str(int(with_fill)), "PARASITICS_OUT": str(out)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                             str(SCRIPTS / "filled_parasitics.tcl")], cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, **env})
    assert result.returncode == 0, result.stdout + result.stderr
    return out, result.stdout


def test_fill_beside_wire_adds_capacitance(tmp_path):
    def_file = filled_case(tmp_path, "( 150000 201800 ) ( 250000 203800 )")
    filled, log = extract(tmp_path, def_file, True)
    assert "1 fill shapes on VSS: Metal5 1" in log
    bare, log = extract(tmp_path, def_file, False)
    assert "1 fill shapes removed: Metal5 1" in log
    for corner, unit in (("slow", "1.12"), ("typ", "1"), ("fast", "0.88")):
        assert f"*C_UNIT {unit} PF" in (filled / f"{corner}.spef").read_text()
    code, verdict, out = python("fill_capacitance.py", "--name", "fill_case", "--bare", bare / "slow.spef",
                                "--filled", filled / "slow.spef")
    assert (code, verdict) == (0, "PASS"), out
    assert re.search(r"^gain: clknet_0_clk ", out, re.M), out


def test_fill_across_wire_fails_capacitance_check(tmp_path):
    def_file = filled_case(tmp_path, "( 150000 200000 ) ( 250000 202000 )")
    filled, _ = extract(tmp_path, def_file, True)
    bare, _ = extract(tmp_path, def_file, False)
    code, verdict, out = python("fill_capacitance.py", "--name", "fill_case", "--bare", bare / "slow.spef",
                                "--filled", filled / "slow.spef")
    assert (code, verdict) == (1, "FAIL"), out
    assert re.search(r"^loss: clknet_0_clk ", out, re.M), out


def fill_overlaps(def_file, lefs=(TECH_LEF, CELL_LEF)):
    return python("fill_overlaps.py", "--name", "overlap_case", "--def", def_file,
                  *[argument for lef in lefs for argument in ("--lef", lef)])


def test_fill_overlap_passes_on_fill_beside_wire(tmp_path):
    code, verdict, out = fill_overlaps(filled_case(tmp_path, "( 150000 201800 ) ( 250000 203800 )"))
    assert (code, verdict) == (0, "PASS"), out
    assert "Metal5: 1 fill shapes, 0 touch other metal" in out


def test_fill_overlap_fails_on_fill_across_wire(tmp_path):
    code, verdict, out = fill_overlaps(filled_case(tmp_path, "( 150000 200000 ) ( 250000 202000 )"))
    assert (code, verdict) == (1, "FAIL"), out
    assert "touch: Metal5 fill (150.000 200.000) (250.000 202.000)" in out


def test_fill_overlap_fails_on_fill_over_a_cell(tmp_path):
    # Metal1 fill over the cell hold1 touches its pins and obstructions, which only the cell's LEF draws.
    code, verdict, out = fill_overlaps(filled_case(tmp_path, "( 149000 149000 ) ( 155000 156000 )", "Metal1"))
    assert (code, verdict) == (1, "FAIL"), out
    assert "Metal1: 1 fill shapes, 1 touch other metal" in out


def test_fill_overlap_fails_on_missing_lef(tmp_path):
    code, verdict, out = fill_overlaps(filled_case(tmp_path, "( 150000 201800 ) ( 250000 203800 )"),
                                       (TECH_LEF, tmp_path / "cells.lef"))
    assert (code, verdict) == (1, "FAIL"), out
    assert "missing_inputs" in out


def make_values(makefile, names):
    """The values that make gives the named variables once it has read the whole file."""
    rules = "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(makefile), "-f", "-", "print-values"],
                            input=f"print-values:\n{rules}", cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    assert set(values) == set(names), result.stdout
    return {name: value.split() for name, value in values.items()}


def own_check_lists_in_full(makefile):
    """Every list that the own-check list names is in it, as make reads the file to its end."""
    text = Path(makefile).read_text()
    definition = re.search(r"^OWN_CHECKS\s*:?=((?:.*\\\n)*.*)$", text, re.M)
    assert definition, "no OWN_CHECKS definition"
    lists = re.findall(r"\$\((\w+)\)", definition.group(1))
    assert lists, "OWN_CHECKS names no list"
    values = make_values(makefile, ["OWN_CHECKS", *lists])
    missing = {name: [check for check in values[name] if check not in values["OWN_CHECKS"]] for name in lists}
    return {name: checks for name, checks in missing.items() if checks or not values[name]}


def test_own_checks_hold_every_list():
    assert own_check_lists_in_full(ROOT / "mk" / "checks.mk") == {}


def test_own_checks_list_fails_on_a_list_set_after_it(tmp_path):
    text = (ROOT / "mk" / "checks.mk").read_text()
    head = re.search(r"^FILLED_FLAT_CHECKS :=.*\\\n.*\n", text, re.M).group(0)
    late = tmp_path / "checks.mk"
    late.write_text(text.replace(head, "") + "\n" + head)
    assert own_check_lists_in_full(late) == {"FILLED_FLAT_CHECKS": ["check-flat-fill-func-slow", "check-flat-fill-func-fast",
                                                                     "check-flat-fill-shift-slow", "check-flat-fill-shift-fast"]}
