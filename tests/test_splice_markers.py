import importlib.util
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "eco" / "splice_routes.py"
spec = importlib.util.spec_from_file_location("splice_routes", SCRIPT)
splice = importlib.util.module_from_spec(spec)
spec.loader.exec_module(splice)

# Two markers of the router's report format: one between held wiring and a pin, one on a changed net.
HELD = """violation type: Metal Spacing
\tsrcs: net:net1360 inst:u_slice0.beat_wires\\[75\\]$_DFF_P_
\tbbox = (7.8260, 659.5900) - (8.0050, 659.7160) on Layer Metal1
"""
CHANGED = """violation type: Short
\tsrcs: net:net5691 net:spare_g10_high_0
\tbbox = (2002.9400, 1736.9750) - (2003.1400, 1737.2650) on Layer Metal2
"""


def markers(tmp_path, text, names):
    report = tmp_path / "route_drc.rpt"
    report.write_text(text)
    return splice.markers_on(report, set(names))


def test_markers_between_held_wiring_do_not_count(tmp_path):
    assert markers(tmp_path, HELD * 3, ["spare_g10_high_0", "u_bins.run_sampled"]) == []


def test_marker_on_a_changed_net_is_reported(tmp_path):
    found = markers(tmp_path, HELD + CHANGED, ["spare_g10_high_0"])
    assert len(found) == 1 and found[0].startswith("Short on spare_g10_high_0")


def test_escaped_net_names_match(tmp_path):
    text = CHANGED.replace("net:spare_g10_high_0", "net:u_cfg.read\\[2\\]")
    assert len(markers(tmp_path, text, ["u_cfg.read[2]"])) == 1


def test_unread_line_fails(tmp_path):
    with pytest.raises(ValueError):
        markers(tmp_path, HELD + "markers: 2\n", ["spare_g10_high_0"])


def test_missing_report_fails(tmp_path):
    with pytest.raises(OSError):
        splice.markers_on(tmp_path / "absent.rpt", {"x"})
