#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def load(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_fills = True
    config.fills_suffix = ".FILL"
    config.routing_suffix = ""
    config.special_routing_suffix = ""
    config.via_geometry_suffix = ""
    config.pins_suffix = ""
    config.produce_obstructions = True
    config.obstructions_suffix = ""
    # The LEF geometry of every cell and macro (pins and obstructions), which the reader leaves out of a
    # macro with a FOREIGN layout unless told to take it always
    config.produce_lef_pins = True
    config.lef_pins_suffix = ""
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--show", type=int, default=5)
    arguments = parser.parse_args()
    target = "no_fill_touches_other_metal"

    def result(verdict, figure):
        print(f"CHECK {arguments.name} {verdict} {figure} {target}")
        sys.exit(0 if verdict == "PASS" else 1)

    # The reader takes LEF paths from the DEF's folder and makes an empty cell for a macro it misses.
    missing = [path for path in [arguments.def_file, *arguments.lef] if not Path(path).is_file()]
    if missing:
        print(f"fill_overlaps: missing {', '.join(missing)}")
        result("FAIL", "missing_inputs")
    try:
        layout = load(arguments.def_file, [str(Path(path).resolve()) for path in arguments.lef])
    except RuntimeError as error:
        print(f"fill_overlaps: {error}")
        result("FAIL", "unread_input")
    top = layout.top_cells()
    if len(top) != 1:
        result("FAIL", f"{len(top)}_top_cells")
    top = top[0]

    # Fill and every other shape of the same metal (wires, vias, pins, cells, obstructions) by layer.
    # Touching counts as well as overlapping, since the extractor then joins the fill to the wire.
    names = {}
    for index in layout.layer_indexes():
        for name in layout.get_info(index).name.split(";"):
            names.setdefault(name, []).append(index)
    fills = sorted(name[:-len(".FILL")] for name in names if name.endswith(".FILL"))
    if not fills:
        print("fill_overlaps: the layout holds no fill")
    faults = 0
    total = 0
    for metal in fills:
        fill = db.Region()
        fill.merged_semantics = False
        for index in names[metal + ".FILL"]:
            fill.insert(db.Region(top.begin_shapes_rec(index)))
        others = db.Region()
        for index in names.get(metal, []):
            others.insert(db.Region(top.begin_shapes_rec(index)))
        touching = fill.interacting(others)
        total += fill.count()
        faults += touching.count()
        print(f"{metal}: {fill.count()} fill shapes, {touching.count()} touch other metal")
        for polygon in list(touching.each())[:arguments.show]:
            box = polygon.bbox().to_dtype(layout.dbu)
            print(f"touch: {metal} fill ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")
    if faults:
        print(f"FAIL: {faults} fill shapes touch other metal")
    result("FAIL" if faults else "PASS", f"fill={total},touching={faults}")


if __name__ == "__main__":
    main()
