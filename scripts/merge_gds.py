# Streams a routed DEF to GDS with the layouts of the kit's cells, the SRAMs and hardened partitions.
# Run as: klayout -zz -r scripts/merge_gds.py -rd def=D -rd lefs="L ..." -rd gds="G ..." -rd map=M -rd out=O
import os
import sys

import klayout.db as db


# KLayout takes sys.exit for a clean end, so a failure prints and leaves with code 1 itself.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


names = globals()
for key in ("def", "lefs", "gds", "map", "out"):
    if key not in names:
        fail(f"-rd {key}=... is missing")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = names["map"]
# The reader takes relative paths from the DEF's folder, so every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in names["lefs"].split()]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in names["gds"].split()]
# Every cell, SRAM and partition takes its drawn layout; the LEF abstract is only the placeholder.
config.macro_resolution_mode = 2
config.produce_lef_pins = True
# FILLS go to each layer's FILL datatype of the map (22).
config.produce_fills = True

layout = db.Layout()
try:
    layout.read(names["def"], options)
except Exception as error:
    fail(f"{error}")
top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {len(top)}")

# A cell that the design places without a drawn layout would leave a hole in the GDS. Empty cells
# deeper down, such as the SRAMs' own corner cells, are the kit's.
empty = []
for index in top[0].each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# ACTIV FILL
# The database has no layer for it, so it is drawn into the level's own cell here, off every cell and macro.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill  # noqa: E402

fill.activ_fill(layout, top[0])

# Without time stamps the same layout gives the same file, so the hand-off checksums repeat from build to build.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(names["out"], save)
print(f"merge_gds: wrote {names['out']} with {layout.cells()} cells, top {top[0].name}")
