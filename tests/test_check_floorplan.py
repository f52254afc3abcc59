import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GOOD = (CASES / "part_good.def").read_text()


def run_check(tmp_path, text, targets="part_targets.json"):
    design = tmp_path / "case.def"
    design.write_text(text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "trf_part",
         "--def", str(design), "--lef", str(CASES / "part_cells.lef"), "--targets", str(CASES / targets)],
        cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_case_passes(tmp_path):
    code, out = run_check(tmp_path, GOOD)
    assert code == 0, out
    assert "chains clk: 1" in out


def test_moved_pin_fails(tmp_path):
    moved = GOOD.replace("- cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n"
                         "        + LAYER Metal3 ( -100 -100 ) ( 100 100 )\n        + PLACED ( 200000 50000 )",
                         "- cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n"
                         "        + LAYER Metal3 ( -100 -100 ) ( 100 100 )\n        + PLACED ( 0 58000 )")
    assert moved != GOOD
    code, out = run_check(tmp_path, moved)
    assert code == 1
    assert "pin cand_valid is on the west edge, not east" in out


def test_pin_outside_band_fails(tmp_path):
    moved = GOOD.replace("+ PLACED ( 0 54000 )", "+ PLACED ( 0 85000 )")
    assert moved != GOOD
    code, out = run_check(tmp_path, moved)
    assert code == 1
    assert "pin sl_valid lies outside the logic band" in out


def test_unmirrored_bank_fails(tmp_path):
    flipped = GOOD.replace("u_dict1.u_mem case_ram_wide + FIXED ( 10000 10000 ) FS", "u_dict1.u_mem case_ram_wide + FIXED ( 10000 10000 ) N")
    assert flipped != GOOD
    code, out = run_check(tmp_path, flipped)
    assert code == 1
    assert "macro u_dict1.u_mem is N, not FS" in out


def test_long_chain_fails(tmp_path):
    targets = tmp_path / "short.json"
    targets.write_text((CASES / "part_targets.json").read_text().replace('"flow_settings": false',
                                                                        '"flow_settings": false, "chain_limit": 1'))
    code, out = run_check(tmp_path, GOOD, targets=targets)
    assert code == 1
    assert "chain [0] holds 2 flops, over 1" in out


def test_cell_in_keepout_fails(tmp_path):
    moved = GOOD.replace("chain_second case_flop + PLACED ( 60000 40000 )", "chain_second case_flop + PLACED ( 30000 18000 )")
    code, out = run_check(tmp_path, moved)
    assert code == 1
    assert "cell chain_second lies inside a macro's keep-out" in out


def test_wrong_utilization_fails(tmp_path):
    grown = GOOD.replace("u_attr.u_mem case_ram_narrow", "u_attr.u_mem case_ram_wide")
    code, out = run_check(tmp_path, grown)
    assert code == 1
    assert "utilization" in out and "is not within" in out


def test_outline_ratio_fails(tmp_path):
    targets = tmp_path / "tall.json"
    base = (CASES / "part_targets.json").read_text()
    targets.write_text(base.replace('"flow_settings": false', '"flow_settings": false, "height_ratio": 0.505, "height_ratio_tolerance": 0.01'))
    code, out = run_check(tmp_path, GOOD, targets=targets)
    assert code == 0, out
    targets.write_text(base.replace('"flow_settings": false', '"flow_settings": false, "height_ratio": 1.5, "height_ratio_tolerance": 0.01'))
    code, out = run_check(tmp_path, GOOD, targets=targets)
    assert code == 1
    assert "outline is 0.5000 times as tall as wide, not 1.5 within 1%" in out


def test_wide_channel_fails(tmp_path):
    targets = tmp_path / "column.json"
    base = (CASES / "part_targets.json").read_text()
    column = '"column": ["u_dict1.u_mem", "u_dict0.u_mem"], "channel_um": %s'
    targets.write_text(base.replace('"flow_settings": false', '"flow_settings": false, ' + column % "60.0"))
    code, out = run_check(tmp_path, GOOD, targets=targets)
    assert code == 0, out
    targets.write_text(base.replace('"flow_settings": false', '"flow_settings": false, ' + column % "50.0"))
    code, out = run_check(tmp_path, GOOD, targets=targets)
    assert code == 1
    assert "channel of 60.00 um between partitions is wider than 50.0" in out


# A spare flip-flop whose scan inputs an ECO uses as write enable and data, with its scan data on a chain's net
SPARE = GOOD.replace("    - chain_second case_flop + PLACED ( 60000 40000 ) N ;",
                     "    - chain_second case_flop + PLACED ( 60000 40000 ) N ;\n    - spare_flop case_flop + PLACED ( 80000 40000 ) N ;")
SPARE = SPARE.replace("( chain_first Q ) ( chain_second SCD ) ( chain_second D ) + USE SIGNAL ;",
                      "( chain_first Q ) ( chain_second SCD ) ( chain_second D ) ( spare_flop SCD ) + USE SIGNAL ;\n"
                      "    - write_enable ( spare_flop SCE ) + USE SIGNAL ;")


def test_spare_on_chain_net_is_not_a_chain_member(tmp_path):
    assert SPARE != GOOD and "spare_flop SCD" in SPARE
    code, out = run_check(tmp_path, SPARE.replace("COMPONENTS 6 ;", "COMPONENTS 7 ;"))
    assert code == 0, out
    assert "chains clk: 1" in out


def test_spare_on_scan_enable_breaks_the_chain(tmp_path):
    broken = SPARE.replace("COMPONENTS 6 ;", "COMPONENTS 7 ;").replace(
        "- scan_en ( PIN scan_en ) ( chain_first SCE ) ( chain_second SCE )",
        "- scan_en ( PIN scan_en ) ( chain_first SCE ) ( chain_second SCE ) ( spare_flop SCE )").replace(
        "    - write_enable ( spare_flop SCE ) + USE SIGNAL ;\n", "")
    code, out = run_check(tmp_path, broken)
    assert code == 1
    assert "chain [0] does not end on scan_out[0]" in out
