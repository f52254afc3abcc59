import subprocess
import sys
from pathlib import Path

import pytest

db = pytest.importorskip("klayout.db")
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import fill  # noqa: E402


def layout():
    result = db.Layout()
    result.dbu = 0.001
    return result


def box(x1, y1, x2, y2):
    return db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000))


def free_room(target):
    """A 200 um square with a few wires, less the Metal2 keep-out."""
    keepout = fill.um(target, fill.METALS["Metal2"]["keepout"])
    wires = db.Region()
    for x in (20.0, 47.3, 90.1, 150.0):
        wires.insert(box(x, 0, x + 0.2, 200))
    wires.insert(box(0, 120, 200, 120.2))
    return (db.Region(box(0, 0, 200, 200)) - wires.sized(keepout)), wires


def test_tiles_keep_out_and_apart():
    target = layout()
    free, wires = free_room(target)
    tiles = fill.draw_tiles(target, free, fill.METALS["Metal2"]["passes"], fill.METALS["Metal2"]["space"])
    assert tiles.count() > 100
    assert (tiles & wires.sized(fill.um(target, 0.42) - 1)).is_empty()
    assert tiles.space_check(fill.um(target, 0.42)).is_empty()
    assert tiles.width_check(fill.um(target, 1.0)).is_empty()
    assert all(max(p.bbox().width(), p.bbox().height()) <= 5000 for p in tiles.each())


def test_tiles_stay_on_the_five_nanometre_grid():
    target = layout()
    free, _ = free_room(target)
    for name in ("Metal1", "Metal2", "TopMetal1"):
        tiles = fill.draw_tiles(target, free, fill.METALS[name]["passes"], fill.METALS[name]["space"])
        for polygon in tiles.each():
            bbox = polygon.bbox()
            assert all(value % 5 == 0 for value in (bbox.left, bbox.bottom, bbox.right, bbox.top))


def test_window_redraw_gives_the_full_draw():
    target = layout()
    free, _ = free_room(target)
    rules = fill.METALS["Metal2"]
    full = fill.draw_tiles(target, free, rules["passes"], rules["space"])
    window = db.Region(box(60, 60, 110, 110))
    kept = full.not_interacting(window)
    reach = fill.um(target, max(max(p[2], p[3]) for p in rules["passes"]) + rules["space"])
    room = (free & window.sized(reach)) - kept.sized(fill.um(target, rules["space"]))
    redrawn = fill.draw_tiles(target, room, rules["passes"], rules["space"], window)
    assert (redrawn ^ full.interacting(window)).is_empty()


def test_guide_rejects_a_bad_line(tmp_path):
    guide = tmp_path / "guide.txt"
    guide.write_text("clock clk\nwindow 1 2 3\n")
    script = Path(__file__).resolve().parent.parent / "scripts" / "fill.py"
    run = subprocess.run([sys.executable, "-c", f"import sys; sys.path.insert(0, {str(script.parent)!r}); "
                          f"import fill; fill.read_guide({str(guide)!r})"], capture_output=True, text=True)
    assert run.returncode == 1
    assert "cannot read 'window 1 2 3'" in run.stderr
