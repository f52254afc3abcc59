import re
import shutil
import subprocess
import sys
from pathlib import Path

from test_own_checks import tool_command

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sram_pins.py"


def sram_pins(tmp_path, rtl, *tests):
    arguments = [sys.executable, str(SCRIPT), "--name", "pins_case", "--rtl", str(rtl), "--work", str(tmp_path / "work"),
                 "--run", tool_command("SIM_BENCH")]
    for test in tests:
        arguments += ["--test", test]
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    assert len(lines) == 1, result.stdout + result.stderr
    return result.returncode, lines[0].split()[2], result.stdout


def asynchronous_reset(tmp_path):
    # The RTL with its core reset asserted at once by the pin, as a plain reset synchronizer does it.
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / "trf_core_reset.sv"
    text = path.read_text()
    text, flops = re.subn(r"always_ff @\(posedge clk\) begin\n(.*?)\n  end",
                          "always_ff @(posedge clk or negedge rst_n_in) begin\n"
                          "    if (!rst_n_in) begin\n      stage1 <= 1'b0;\n      stage2 <= 1'b0;\n      stage3 <= 1'b0;\n"
                          "    end else begin\n\\1\n    end\n  end", text, count=1, flags=re.S)
    assert flops == 1, "trf_core_reset no longer has the synchronizer flops this test edits"
    path.write_text(text)
    return rtl


def test_sram_pins_pass_on_the_rtl(tmp_path):
    code, verdict, out = sram_pins(tmp_path, ROOT / "rtl", "corereset")
    assert (code, verdict) == (0, "PASS"), out
    assert "0 between edges" in out


def test_sram_pins_fail_with_an_asynchronous_core_reset(tmp_path):
    code, verdict, out = sram_pins(tmp_path, asynchronous_reset(tmp_path), "corereset")
    assert (code, verdict) == (1, "FAIL")
    assert "changes of SRAM inputs between clock edges" in out


def test_sram_pins_fail_on_a_missing_case(tmp_path):
    code, verdict, out = sram_pins(tmp_path, ROOT / "rtl", "no_such_run")
    assert (code, verdict) == (1, "FAIL")
    assert "missing" in out and "no_such_run.mem" in out
