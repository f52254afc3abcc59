import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_longlife(tmp_path, lef):
    output = tmp_path / "longlife.tcl"
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "longlife.py"), "--tech-lef", str(lef),
         "--liberty", str(CASES / "longlife_cells.lib"), "--output", str(output)],
        capture_output=True, text=True)
    return result, output


def test_kit_limits_that_are_tighter_stand(tmp_path):
    result, output = run_longlife(tmp_path, CASES / "longlife_tech.lef")
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert "set_max_transition 0.4 [current_design]" in text
    assert "set_max_transition -clock_path 0.4 [all_clocks]" in text


def test_trunk_rule_doubles_width_and_spacing(tmp_path):
    result, output = run_longlife(tmp_path, CASES / "longlife_tech.lef")
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert "-width {Metal4 0.4 Metal5 0.5}" in text
    assert "-spacing {Metal4 0.42 Metal5 0.6}" in text


def test_derates_per_corner(tmp_path):
    result, output = run_longlife(tmp_path, CASES / "longlife_tech.lef")
    text = output.read_text()
    slow = text[text.index("*slow*"):text.index("} else {", text.index("*slow*"))]
    assert "set_timing_derate -late -cell_delay 1.1" in slow
    fast = text[text.index("*fast*"):text.index("*slow*")]
    assert "set_timing_derate -early -cell_delay 0.92" in fast


def test_missing_layer_fails_loudly(tmp_path):
    lef = tmp_path / "no_metal5.lef"
    lef.write_text((CASES / "longlife_tech.lef").read_text().split("LAYER Metal5")[0] + "END LIBRARY\n")
    result, output = run_longlife(tmp_path, lef)
    assert result.returncode != 0
    assert "no layer Metal5" in result.stderr
    assert not output.exists()
