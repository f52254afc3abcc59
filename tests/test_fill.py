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


def on_grid(bbox):
    return all(value % 5 == 0 for value in (bbox.left, bbox.bottom, bbox.right, bbox.top))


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
            assert on_grid(polygon.bbox())


def metal2_tiles():
    target = layout()
    free, wires = free_room(target)
    rules = fill.METALS["Metal2"]
    return target, free, wires, rules, fill.draw_tiles(target, free, rules["passes"], rules["space"])


def test_window_redraw_gives_the_full_draw():
    target, free, _, rules, full = metal2_tiles()
    window = db.Region(box(60, 60, 110, 110))
    kept = full.not_interacting(window)
    reach = fill.um(target, max(max(p[2], p[3]) for p in rules["passes"]) + rules["space"])
    room = (free & window.sized(reach)) - kept.sized(fill.um(target, rules["space"]))
    redrawn = fill.draw_tiles(target, room, rules["passes"], rules["space"], window)
    assert (redrawn ^ full.interacting(window)).is_empty()


def read_guide_apart(tmp_path, text):
    """Reads a guide in a process of its own, since the script ends the process on a bad line."""
    guide = tmp_path / "guide.txt"
    guide.write_text(text)
    script = Path(__file__).resolve().parent.parent / "scripts" / "fill.py"
    return subprocess.run([sys.executable, "-c", f"import sys; sys.path.insert(0, {str(script.parent)!r}); "
                           f"import fill; fill.read_guide({str(guide)!r})"], capture_output=True, text=True)


def test_guide_rejects_a_bad_line(tmp_path):
    run = read_guide_apart(tmp_path, "clock clk\nwindow 1 2 3\n")
    assert run.returncode == 1
    assert "cannot read 'window 1 2 3'" in run.stderr


def test_guide_blocks_a_layer_alone(tmp_path):
    guide = tmp_path / "guide.txt"
    guide.write_text("block_layer Metal2 0 0 1000 2000\nblock_layer Metal3 0 0 1000 2000\n")
    read = fill.read_guide(str(guide))
    assert fill.layer_blocks(read, "Metal2").area() == 2000000
    assert fill.layer_blocks(read, "Metal5").is_empty()


def test_guide_rejects_a_layer_block_on_an_unknown_layer(tmp_path):
    run = read_guide_apart(tmp_path, "block_layer Via2 0 0 1000 2000\n")
    assert run.returncode == 1
    assert "cannot read 'block_layer Via2 0 0 1000 2000'" in run.stderr


def check_gap_pieces(target, pieces, wires):
    merged = pieces.merged()
    assert (pieces & wires.sized(fill.um(target, 0.42) - 1)).is_empty()
    assert merged.space_check(fill.um(target, 0.42)).is_empty()
    assert merged.width_check(fill.um(target, 1.0)).is_empty()
    for polygon in merged.each():
        assert polygon.is_box()
        assert max(polygon.bbox().width(), polygon.bbox().height()) <= 5000
        assert on_grid(polygon.bbox())


def test_gap_fill_keeps_the_rules():
    target, free, wires, rules, tiles = metal2_tiles()
    room = free - tiles.sized(fill.um(target, rules["space"]))
    pieces = fill.gap_fill(target, room, box(0, 0, 200, 200), rules["space"], rules["vertical"])
    assert pieces.count() > 10
    check_gap_pieces(target, pieces, wires)
    assert (pieces & tiles.sized(fill.um(target, 0.42) - 1)).is_empty()


def test_gap_fill_takes_a_narrow_gap_whole():
    # wires 1.95 um apart leave 1.05 um of room, which a tile on a 1.5 um grid would miss; the bar is cut
    # into pieces of at most 5 um
    target = layout()
    wires = db.Region()
    wires.insert(box(10.0, 0, 10.2, 60))
    wires.insert(box(12.15, 0, 12.35, 60))
    free = db.Region(box(10.0, 0, 12.35, 60)) - wires.sized(fill.um(target, 0.45))
    pieces = fill.gap_fill(target, free, box(0, 0, 60, 60), 0.5, True)
    check_gap_pieces(target, pieces, wires)
    assert pieces.area() >= 0.85 * free.area()


def test_gap_fill_parts_pieces_at_a_neck():
    # two rooms joined by a neck narrower than the minimum width must not leave pieces 0.2 um apart
    target = layout()
    room = db.Region(box(0, 0, 3, 3)) + db.Region(box(3.2, 0, 6.2, 3)) + db.Region(box(3, 1.35, 3.2, 1.65))
    pieces = fill.gap_fill(target, room, box(0, 0, 10, 10), 0.5, False)
    check_gap_pieces(target, pieces, db.Region())
    assert pieces.count() >= 1


def test_gap_checks_reject_bad_pieces():
    target = layout()
    for pieces in (db.Region(box(0, 0, 2, 2)) + db.Region(box(2.2, 0, 4.2, 2)), db.Region(box(0, 0, 1.5, 40)),
                   db.Region(box(0, 0, 2.0025, 2))):
        with pytest.raises(AssertionError):
            check_gap_pieces(target, pieces, db.Region())


def test_pieces_on_grid_and_short():
    target = layout()
    pieces = fill.on_grid_pieces(target, box(0.0012, 0.0037, 1.5013, 40.0021), 0.5)
    assert len(pieces) == 8
    check_gap_pieces(target, db.Region(pieces), db.Region())
