import subprocess
import sys
from pathlib import Path

# A missing klayout module must fail the collection, not skip it.
import klayout.db as db

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "mask_compare.py"
ACTIV, PSD, METAL1_TEXT, METAL2, METAL2_TEXT, VIA1 = (1, 0), (14, 0), (8, 25), (10, 0), (10, 25), (19, 0)


def box(x1, y1, x2, y2):
    return db.Box(x1, y1, x2, y2)


def chip(path, edit=None):
    """A top cell with Activ, Via1 and Metal2 shapes, two instances of a leaf cell and an array of tap cells.

    The leaf holds a tap cell too, so pSD is drawn two levels down."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    leaf = layout.create_cell("leaf")
    tap = layout.create_cell("tap")
    layer = {pair: layout.layer(*pair) for pair in (ACTIV, PSD, METAL1_TEXT, METAL2, METAL2_TEXT, VIA1)}

    tap.shapes(layer[PSD]).insert(box(0, 0, 300, 300))
    tap.shapes(layer[METAL1_TEXT]).insert(db.Text("tap", db.Trans(150, 150)))
    leaf.shapes(layer[ACTIV]).insert(box(0, 0, 1000, 400))
    leaf.shapes(layer[METAL2]).insert(box(0, 500, 1000, 700))
    leaf.shapes(layer[METAL2_TEXT]).insert(db.Text("in", db.Trans(500, 600)))
    leaf.insert(db.CellInstArray(tap.cell_index(), db.Trans(1200, 0)))
    top.shapes(layer[ACTIV]).insert(box(5000, 0, 6000, 400))
    top.shapes(layer[METAL2]).insert(box(0, 2000, 8000, 2200))
    top.shapes(layer[METAL2]).insert(db.Path([db.Point(0, 3000), db.Point(8000, 3000)], 200))
    top.shapes(layer[VIA1]).insert(box(100, 2050, 290, 2150))
    top.shapes(layer[METAL2_TEXT]).insert(db.Text("net_a", db.Trans(4000, 2100)))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Trans.M0, 2000, 1000)))
    top.insert(db.CellInstArray(tap.cell_index(), db.Trans(0, 5000), db.Vector(1000, 0), db.Vector(0, 0), 3, 1))

    if edit:
        edit(layout, top, leaf, layer)
    layout.write(str(path))
    return path


def compare(tmp_path, edit=None, allow=("Metal1", "Via1", "Metal2"), before=None):
    before = before or chip(tmp_path / "before.gds")
    after = chip(tmp_path / "after.gds", edit)
    report = tmp_path / "report.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after), "--top", "chip",
                             "--allow", *allow, "--report", str(report)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode, result.stdout.splitlines(), output


def row(lines, pair):
    gds = f"{pair[0]}/{pair[1]}"
    return next(line.split() for line in lines if len(line.split()) > 1 and line.split()[1] == gds)


# PASSING CASES
def test_identical_files_pass(tmp_path):
    code, lines, output = compare(tmp_path)
    assert code == 0, output
    assert lines[-1].startswith("PASS:")
    assert "changed masks: none" in lines
    assert "base layers: unchanged" in lines
    assert row(lines, ACTIV)[2:6] == ["base", "3", "3", "same"]
    assert row(lines, PSD)[2:6] == ["base", "5", "5", "same"]
    assert (tmp_path / "report.txt").read_text().splitlines() == lines


def moved_metal2(layout, top, leaf, layer):
    for shape in top.shapes(layer[METAL2]).each():
        if shape.is_box():
            shape.box = box(0, 2010, 8000, 2210)


def test_changed_metal2_is_listed_and_passes_when_allowed(tmp_path):
    code, lines, output = compare(tmp_path, moved_metal2)
    assert code == 0, output
    assert "changed masks: Metal2" in lines
    assert row(lines, METAL2)[2:6] == ["metal", "4", "4", "changed"]
    assert row(lines, VIA1)[5] == "same"
    assert lines[-1].startswith("PASS:")


def test_same_drawing_in_other_cells_passes(tmp_path):
    # the leaf instances are flattened into the top, so the cells differ while every mask is the same
    def flattened(layout, top, leaf, layer):
        top.flatten(True)

    code, lines, output = compare(tmp_path, flattened)
    assert code == 0, output
    assert "changed masks: none" in lines
    assert row(lines, ACTIV)[5:7] == ["same", "flat"]


# FAILING CASES
def test_changed_metal2_fails_when_not_allowed(tmp_path):
    code, lines, output = compare(tmp_path, moved_metal2, allow=("Metal1", "Via1"))
    assert code == 1, output
    assert "changed masks: Metal2" in lines
    assert any(line.startswith("FAIL: metal layers changed outside") and line.endswith("Metal2") for line in lines)
    assert not any(line.startswith("PASS:") for line in lines)


def test_wider_metal2_path_is_listed(tmp_path):
    def wider(layout, top, leaf, layer):
        for shape in top.shapes(layer[METAL2]).each():
            if shape.is_path():
                shape.path_width = 240

    code, lines, output = compare(tmp_path, wider)
    assert code == 0, output
    assert row(lines, METAL2)[2:6] == ["metal", "4", "4", "changed"]
    assert "changed masks: Metal2" in lines


def test_changed_metal2_text_counts_as_metal2(tmp_path):
    def renamed(layout, top, leaf, layer):
        top.shapes(layer[METAL2_TEXT]).clear()
        top.shapes(layer[METAL2_TEXT]).insert(db.Text("net_b", db.Trans(4000, 2100)))

    code, lines, output = compare(tmp_path, renamed, allow=("Via1",))
    assert code == 1, output
    assert row(lines, METAL2_TEXT)[3:6] == ["3", "3", "changed"]
    assert row(lines, METAL2)[5] == "same"


def test_changed_text_in_leaf_cell_counts(tmp_path):
    def renamed(layout, top, leaf, layer):
        leaf.shapes(layer[METAL2_TEXT]).clear()
        leaf.shapes(layer[METAL2_TEXT]).insert(db.Text("out", db.Trans(500, 600)))

    code, lines, output = compare(tmp_path, renamed, allow=("Via1",))
    assert code == 1, output
    assert row(lines, METAL2_TEXT)[5] == "changed"
    assert "changed masks: Metal2" in lines


def test_changed_text_two_levels_down_counts(tmp_path):
    def renamed(layout, top, leaf, layer):
        tap = layout.cell("tap")
        tap.shapes(layer[METAL1_TEXT]).clear()
        tap.shapes(layer[METAL1_TEXT]).insert(db.Text("tap", db.Trans(150, 160)))

    code, lines, output = compare(tmp_path, renamed, allow=("Via1",))
    assert code == 1, output
    assert row(lines, METAL1_TEXT)[3:6] == ["5", "5", "changed"]
    assert "changed masks: Metal1" in lines


def test_added_activ_fails(tmp_path):
    def added(layout, top, leaf, layer):
        top.shapes(layer[ACTIV]).insert(box(7000, 0, 7500, 400))

    code, lines, output = compare(tmp_path, added)
    assert code == 1, output
    assert "base layers: changed Activ.drawing 1/0" in lines
    assert lines[-1] == "FAIL: base layers changed: Activ.drawing 1/0"


def test_changed_leaf_cell_fails(tmp_path):
    def grown(layout, top, leaf, layer):
        leaf.shapes(layer[ACTIV]).insert(box(0, 400, 1000, 450))

    code, lines, output = compare(tmp_path, grown)
    assert code == 1, output
    assert row(lines, ACTIV)[3:6] == ["3", "5", "changed"]


def test_moved_instance_fails_on_its_base_layers(tmp_path):
    def moved(layout, top, leaf, layer):
        for instance in top.each_inst():
            if instance.trans.disp == db.Vector(2000, 1000):
                instance.trans = db.Trans(db.Trans.M0, 2500, 1000)

    code, lines, output = compare(tmp_path, moved, allow=("Metal2",))
    assert code == 1, output
    assert row(lines, ACTIV)[5] == "changed"
    assert row(lines, PSD)[5] == "changed"
    assert row(lines, METAL2)[5] == "changed"
    assert "FAIL: base layers changed: Activ.drawing 1/0, pSD.drawing 14/0" in lines


def test_removed_instance_fails(tmp_path):
    def removed(layout, top, leaf, layer):
        for instance in list(top.each_inst()):
            if instance.cell.name == "leaf" and instance.trans.disp == db.Vector(0, 0):
                instance.delete()

    code, lines, output = compare(tmp_path, removed)
    assert code == 1, output
    assert row(lines, ACTIV)[3:6] == ["3", "2", "changed"]
    assert row(lines, PSD)[3:6] == ["5", "4", "changed"]


def test_added_instance_fails(tmp_path):
    def added(layout, top, leaf, layer):
        top.insert(db.CellInstArray(layout.cell("tap").cell_index(), db.Trans(9000, 0)))

    code, lines, output = compare(tmp_path, added)
    assert code == 1, output
    assert row(lines, PSD)[3:6] == ["5", "6", "changed"]
    assert row(lines, ACTIV)[5] == "same"


def test_changed_array_pitch_fails(tmp_path):
    def wider_pitch(layout, top, leaf, layer):
        for instance in top.each_inst():
            if instance.is_regular_array():
                instance.a = db.Vector(1100, 0)

    code, lines, output = compare(tmp_path, wider_pitch)
    assert code == 1, output
    assert row(lines, PSD)[3:6] == ["5", "5", "changed"]
    assert lines[-1] == "FAIL: base layers changed: pSD.drawing 14/0"


def test_unknown_layer_number_fails(tmp_path):
    def unknown(layout, top, leaf, layer):
        top.shapes(layout.layer(250, 0)).insert(box(0, 0, 100, 100))

    code, lines, output = compare(tmp_path, unknown)
    assert code == 1, output
    assert lines[-1] == "FAIL: layer numbers not named by the kit: 250/0"


def test_missing_file_and_top_cell_fail(tmp_path):
    code, lines, output = compare(tmp_path, before=tmp_path / "absent.gds")
    assert code == 1, output
    assert lines[-1].startswith("FAIL: no GDS file")

    def renamed(layout, top, leaf, layer):
        top.name = "chip_eco"

    code, lines, output = compare(tmp_path, renamed)
    assert code == 1, output
    assert lines[-1].startswith("FAIL:") and "has no top cell chip" in lines[-1]


def test_allowed_layer_outside_the_metal_stack_fails(tmp_path):
    code, lines, output = compare(tmp_path, allow=("Metal2", "Activ"))
    assert code == 1, output
    assert lines[-1].startswith("FAIL: --allow Activ is not a layer of the metal stack")
