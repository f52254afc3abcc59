import argparse
import math
import multiprocessing
import os
import sys

import klayout.db as db

# METAL FILL RULES
# Keep-out is the distance from fill to any drawn shape of its layer. Metal1 and the top metals keep
# fill.json's space_to_non_fill (1.0 um and 4.9 um, over MFil.c's 0.42 um and TMxFil.c's 3.0 um). Metal2 to
# Metal5 keep 0.45 um, just over MFil.c, since at 1.0 um the routed tracks leave too little room for their
# 35% minimum. Clock wires and the signal pins of the level and of its SRAMs keep a wide distance (2.0 um,
# 9.8 um on the top metals) whatever the layer's keep-out, and the layers next to a clock wire take no
# fill within 1.0 um (4.9 um) of its footprint. Fill-to-fill spacing is 0.5 um on Metal1 to Metal5 (MFil.b
# 0.42 um) and TMxFil.b's 3.0 um on the top metals. Tiles are 1 to 5 um (MFil.a1, MFil.a2) and 5 to 10 um
# (TMxFil.a, .a1). A pass is (width, height, pitch x, pitch y, origin y, phases) on a grid anchored to the
# die origin, and a later pass fills what the earlier ones left. The phases repeat a pass with its grid
# moved by a share of the pitch.
# On Metal1 to Metal5, 5 um squares fill the open areas and the gaps between the wires are then filled to
# their edges (gap_fill), since bars on a fixed grid left Metal2 and Metal3 under 35% at any keep-out.
METAL_PASSES = [(5.0, 5.0, 5.5, 5.5, 0.0, 2)]
TOP_PASSES = [(10.0, 10.0, 13.0, 13.0, 0.0, 5), (10.0, 5.0, 13.0, 8.0, 0.0, 3), (5.0, 10.0, 8.0, 13.0, 0.0, 3),
              (5.0, 5.0, 8.0, 8.0, 0.0, 3)]


def metal(gds, keepout, vertical):
    return {"gds": gds, "keepout": keepout, "wide": 2.0, "reach": 1.0, "space": 0.5, "passes": METAL_PASSES,
            "gaps": True, "vertical": vertical}


METALS = {
    "Metal1": metal(8, 1.0, False),
    "Metal2": metal(10, 0.45, True),
    "Metal3": metal(30, 0.45, False),
    "Metal4": metal(50, 0.45, True),
    "Metal5": metal(67, 0.45, False),
    "TopMetal1": {"gds": 126, "keepout": 4.9, "wide": 9.8, "reach": 4.9, "space": 3.0, "passes": TOP_PASSES},
    "TopMetal2": {"gds": 134, "keepout": 4.9, "wide": 9.8, "reach": 4.9, "space": 3.0, "passes": TOP_PASSES},
}
ORDER = list(METALS)
FILL_DATATYPE = 22
TRANS = (26, 0)

# ACTIV FILL RULES
# Keep-outs of AFil.c1 (Activ), AFil.c (GatPoly, Cont), AFil.d (NWell, nBuLay), AFil.e (TRANS) and AFil.i
# (PWell:block). Cells and macros keep AFil.i's 1.5 um, so no device layer comes over a cell, and so does
# the outline, so that the next level can place next to it. Tiles are within AFil.a (5.0 um) and AFil.b.
ACTIV = (1, 22)
ACTIV_KEEPOUTS = [((1, None), 0.42), ((5, None), 1.1), ((6, None), 1.1), ((31, None), 1.0), ((32, None), 1.0),
                  ((26, None), 1.0), ((46, 21), 1.5)]
ACTIV_CELL_KEEPOUT = 1.5
ACTIV_SPACE = 0.6
ACTIV_PASSES = [(4.4, 4.4, 5.0, 5.0, 0.0, 2), (1.6, 1.6, 2.2, 2.2, 0.0, 2)]


def fail(message):
    print(f"fill: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


def um(layout, value):
    return int(round(value / layout.dbu))


def layer_region(layout, cell, gds, datatypes=None, exclude=(), within=None):
    """Every shape of a GDS layer under the cell, merged, from all datatypes unless given, and only those
    touching the within region if one is given."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != gds or (datatypes is not None and info.datatype not in datatypes):
            continue
        if info.datatype in exclude:
            continue
        if within is None:
            region += db.Region(cell.begin_shapes_rec(index))
        else:
            region += db.Region(db.RecursiveShapeIterator(layout, cell, index, within, True))
    return region.merged()


def tile_pass(layout, free, width, height, pitch_x, pitch_y, origin_x, origin_y, window=None):
    """Tiles of one size on a fixed grid that fit whole into the free region."""
    if free.is_empty():
        return db.Region()
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    target = scratch.create_cell("target")
    tile = scratch.create_cell("tile")
    box = db.Box(0, 0, um(layout, width), um(layout, height))
    tile.shapes(scratch.layer(1, 0)).insert(box)
    target.fill_region(free, tile.cell_index(), box, db.Vector(um(layout, pitch_x), 0),
                       db.Vector(0, um(layout, pitch_y)), db.Point(um(layout, origin_x), um(layout, origin_y)))
    tiles = db.Region()
    for instance in target.each_inst():
        for trans in instance.cell_inst.each_trans():
            tiles.insert(box.transformed(trans))
    if window is not None:
        tiles = tiles.interacting(window)
    return tiles


def on_grid_pieces(layout, box, space):
    """A rectangle moved inside onto the 5 nm grid and cut into equal pieces of at most 5 um a side,
    because the kit's maximum fill width (MFil.a2) holds along a bar too."""
    grid = um(layout, 0.005)
    left, bottom = -(-box.left // grid) * grid, -(-box.bottom // grid) * grid
    right, top = box.right // grid * grid, box.top // grid * grid
    minimum, widest, gap = um(layout, 1.0), um(layout, 5.0), um(layout, space)

    def cuts(low, high):
        count = max(1, math.ceil((high - low + gap) / (widest + gap)))
        size = (high - low - (count - 1) * gap) // count // grid * grid
        return [(low + index * (size + gap), low + index * (size + gap) + size) for index in range(count)]

    if right - left < minimum or top - bottom < minimum:
        return []
    return [db.Box(x1, y1, x2, y2) for x1, x2 in cuts(left, right) for y1, y2 in cuts(bottom, top)
            if x2 - x1 >= minimum and y2 - y1 >= minimum]


def gap_fill(layout, room, die, space, vertical, window=None):
    """Rectangles of at least the minimum fill width that fill the room to its edges. Areas wider than the
    maximum fill width are first cut by lanes on a 5.5 um lattice, and every rectangle then into pieces
    of at most 5 um a side."""
    half = um(layout, 0.5)
    pieces = room.sized(-half).sized(half)
    widest = um(layout, 2.5) + 1
    wide = pieces.sized(-widest).sized(widest)
    if not wide.is_empty():
        step = um(layout, 5.5)
        lane = um(layout, space)
        lanes = db.Region()
        for x in range(die.left + step - lane, die.right, step):
            lanes.insert(db.Box(x, die.bottom, x + lane, die.top))
        for y in range(die.bottom + step - lane, die.top, step):
            lanes.insert(db.Box(die.left, y, die.right, y + lane))
        pieces = (pieces - (lanes & wide.sized(step))).sized(-half).sized(half)
    if window is not None:
        pieces = pieces.interacting(window)

    # A piece that is no rectangle gives its largest slab along the wires, and the rest is cut again.
    mode = db.Polygon.TD_vtrapezoids if vertical else db.Polygon.TD_htrapezoids
    minimum = um(layout, 1.0)
    boxes = db.Region()
    for polygon in pieces.each():
        if polygon.is_box():
            boxes.insert(polygon.bbox())
            continue
        rest = db.Region(polygon)
        while not rest.is_empty():
            best = None
            for part in rest.each():
                slabs = [part.bbox()] if part.is_box() else [slab.bbox() for slab in part.decompose_trapezoids(mode)]
                for slab in slabs:
                    if slab.width() >= minimum and slab.height() >= minimum and (best is None or slab.area() > best.area()):
                        best = slab
            if best is None:
                break
            boxes.insert(best)
            rest = (rest - db.Region(best).sized(um(layout, space))).sized(-half).sized(half)

    # Pieces that came from one free area through a neck narrower than a tile can stand too close. Of
    # those, the larger are kept where they clear the pieces already kept.
    boxes.merged_semantics = False
    merged = boxes.merged()
    bad = merged.space_check(um(layout, space)).polygons(1) + merged.width_check(minimum).polygons(1)
    bad += merged.sized(-widest).sized(widest)
    bad += db.Region([polygon for polygon in merged.each() if not polygon.is_box()])
    kept = boxes
    if not bad.is_empty():
        doubtful = boxes.interacting(bad)
        kept = boxes - doubtful
        near = kept.interacting(doubtful.sized(um(layout, space)))
        for box in sorted((polygon.bbox() for polygon in doubtful.each()), key=lambda box: -box.area()):
            if min(box.width(), box.height()) > 2 * widest - 2:
                continue
            if near.interacting(db.Region(box).sized(um(layout, space) - 1)).is_empty():
                kept.insert(box)
                near.insert(box)
    pieces = db.Region()
    for polygon in kept.each():
        for box in on_grid_pieces(layout, polygon.bbox(), space):
            pieces.insert(box)
    return pieces


def draw_tiles(layout, free, passes, space, window=None):
    placed = db.Region()
    for width, height, pitch_x, pitch_y, origin_y, phases in passes:
        for phase in range(phases):
            # a pass moves across its bars, or along the diagonal for squares
            shift_x = phase * pitch_x / phases if width <= height else 0.0
            shift_y = phase * pitch_y / phases if height <= width else 0.0
            room = free - placed.sized(um(layout, space))
            placed += tile_pass(layout, room, width, height, pitch_x, pitch_y, round(shift_x, 2),
                                round(origin_y + shift_y, 2), window)
    return placed


# GUIDE
# The flow's guide file names the clock nets, the boxes that take no fill at all (partitions), the boxes
# that take none on one layer (SRAMs on their own layers), the y ranges where TopMetal2 may be filled, and
# the windows of a partial redraw, in DBU.
def read_guide(path):
    guide = {"clock": set(), "supply": set(), "block": [], "block_layer": {}, "lane": [], "window": []}
    if not path:
        return guide
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind in ("clock", "supply") and len(words) == 2:
                guide[kind].add(words[1])
            elif kind in ("block", "window") and len(words) == 5:
                guide[kind].append(db.Box(*[int(word) for word in words[1:]]))
            elif kind == "block_layer" and len(words) == 6 and words[1] in METALS:
                guide["block_layer"].setdefault(words[1], []).append(db.Box(*[int(word) for word in words[2:]]))
            elif kind == "lane" and len(words) == 3:
                guide["lane"].append((int(words[1]), int(words[2])))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return guide


def layer_blocks(guide, name):
    """The boxes that take no fill on the named layer."""
    region = db.Region()
    for box in guide["block_layer"].get(name, []):
        region.insert(box)
    return region


def read_design(arguments, with_nets):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
    config.macro_resolution_mode = 2
    config.produce_lef_pins = True
    config.produce_fills = True
    if with_nets:
        config.net_property_name = "net"
        config.pin_property_name = "pin"
    layout = db.Layout()
    try:
        layout.read(arguments.def_file, options)
    except Exception as error:
        fail(f"{error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"expected one top cell, found {len(tops)}")
    return layout, tops[0]


def die_box(layout, top):
    boundary = layer_region(layout, top, 189, (0,)) if layout.find_layer(189, 0) is not None else db.Region()
    if boundary.is_empty():
        return top.bbox()
    return boundary.bbox()


def net_shapes(layout, top, names):
    """Wires of the named nets by GDS layer, from the reader's net property."""
    regions = {}
    if not names:
        return regions
    chosen = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE:
            continue
        region = regions.setdefault(info.layer, db.Region())
        for shape in top.shapes(index).each():
            key = shape.prop_id
            if not key:
                continue
            if key not in chosen:
                chosen[key] = str(shape.property("net")) in names
            if chosen[key]:
                region.insert(shape.polygon)
    return {layer: region.merged() for layer, region in regions.items()}


def pin_shapes(layout, top, macros, supplies):
    """The level's own signal pins and the signal pins of the named macros, by GDS layer."""
    regions = {}
    placed = [instance for instance in top.each_inst() if instance.cell.name in macros]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 2:
            continue
        region = regions.setdefault(info.layer, db.Region())
        for shape in top.shapes(index).each():
            if str(shape.property("net")) not in supplies:
                region.insert(shape.polygon)
        for instance in placed:
            shapes = instance.cell.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if str(shape.property("pin")) not in supplies and shape.polygon is not None:
                    region.insert(shape.polygon.transformed(shapes.trans()).transformed(instance.trans))
                shapes.next()
    return {layer: region.merged() for layer, region in regions.items()}


def metal_fill(arguments):
    guide = read_guide(arguments.guide)
    layout, top = read_design(arguments, with_nets=True)
    die = die_box(layout, top)
    windows = db.Region()
    for box in guide["window"]:
        windows.insert(box)
    blocks = db.Region()
    for box in guide["block"]:
        blocks.insert(box)
    wires = net_shapes(layout, top, guide["clock"])
    clocks = {name: wires.get(METALS[name]["gds"], db.Region()) for name in ORDER}
    pins = pin_shapes(layout, top, arguments.macro, guide["supply"])
    trans = layer_region(layout, top, TRANS[0], (TRANS[1],))
    names = [name for name in ORDER if not arguments.layers or name in arguments.layers]
    context = (arguments, guide, layout, top, die, windows, blocks, clocks, pins, trans)

    # Layers are independent, so each is drawn in a process of its own, forked from the one that read the
    # design.
    if arguments.threads > 1 and len(names) > 1:
        global FORKED
        FORKED = context
        with multiprocessing.get_context("fork").Pool(min(arguments.threads, len(names))) as pool:
            results = pool.map(fill_forked_layer, names)
    else:
        results = [fill_layer(context, name) for name in names]

    lines = [line for layer_lines, _ in results for line in layer_lines]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))
    print("\n".join(summary for _, summary in results))


FORKED = None


def fill_forked_layer(name):
    return fill_layer(FORKED, name)


def fill_layer(context, name):
    arguments, guide, layout, top, die, windows, blocks, clocks, pins, trans = context
    position = ORDER.index(name)
    lines = []
    rules = METALS[name]
    gds = rules["gds"]
    keepout = um(layout, rules["keepout"])
    drawn = layer_region(layout, top, gds, exclude=(FILL_DATATYPE,))
    existing = layer_region(layout, top, gds, (FILL_DATATYPE,))

    # FREE REGION
    free = db.Region(die.enlarged(-keepout, -keepout))
    free -= drawn.sized(keepout)
    wide = um(layout, rules["wide"])
    free -= clocks[name].sized(wide)
    free -= pins.get(gds, db.Region()).sized(wide)
    for neighbour in (position - 1, position + 1):
        if 0 <= neighbour < len(ORDER):
            reach = min(um(layout, rules["reach"]), um(layout, METALS[ORDER[neighbour]]["reach"]))
            free -= clocks[ORDER[neighbour]].sized(reach)
    free -= trans.sized(max(keepout, um(layout, 1.0)))  # MFil.d
    free -= blocks.sized(keepout)
    free -= layer_blocks(guide, name).sized(keepout)
    if name == "TopMetal2" and arguments.lanes_only:
        lanes = db.Region()
        for low, high in guide["lane"]:
            lanes.insert(db.Box(die.left, low, die.right, high))
        free &= lanes
    # Fill left from an earlier draw that now breaks the keep-out to a wire is taken out, and its
    # place is drawn again with the windows.
    stale = existing.interacting(drawn.sized(keepout - 1)) if not existing.is_empty() else db.Region()
    for polygon in stale.each():
        box = polygon.bbox()
        lines.append(f"remove {name} {box.left} {box.bottom} {box.right} {box.top}")
    window = None
    if not windows.is_empty():
        redraw = windows + stale
        reach = um(layout, max(max(pass_[2], pass_[3]) for pass_ in rules["passes"]) + rules["space"])
        free &= redraw.sized(reach)
        free -= (existing - stale).sized(um(layout, rules["space"]))
        window = redraw

    tiles = draw_tiles(layout, free, rules["passes"], rules["space"], window)
    if rules.get("gaps"):
        room = free - (tiles + existing - stale).sized(um(layout, rules["space"]))
        tiles += gap_fill(layout, room, die, rules["space"], rules["vertical"], window)
    for polygon in tiles.each():
        box = polygon.bbox()
        lines.append(f"fill {name} {box.left} {box.bottom} {box.right} {box.top}")
    area = die.area()
    summary = (f"fill: {name} drawn {100.0 * drawn.area() / area:.2f}% fill "
               f"{100.0 * (tiles.area() + existing.area()) / area:.2f}% tiles {tiles.count()} "
               f"removed {stale.count()}")
    return lines, summary


# ACTIV FILL
# Drawn into the level's own cell at the GDS merge, outside every cell and macro, since the database has
# no layer for it. Also called by merge_gds.py.
def activ_fill(layout, top, report=print):
    die = die_box(layout, top)
    cells = db.Region()
    for instance in top.each_inst():
        # the reader's via cells and the DEF fill cell are not cells of the design
        name = instance.cell.name
        if not name.startswith("VIA_") and not name.endswith("_DEF_FILL"):
            cells.insert(instance.bbox())
    free = db.Region(die.enlarged(-um(layout, ACTIV_CELL_KEEPOUT), -um(layout, ACTIV_CELL_KEEPOUT)))
    free -= cells.merged().sized(um(layout, ACTIV_CELL_KEEPOUT))
    # only shapes near the free room count, which spares flattening every cell
    near = free.sized(um(layout, 2.0))
    for (gds, datatype), keepout in ACTIV_KEEPOUTS:
        shapes = layer_region(layout, top, gds, None if datatype is None else (datatype,),
                              exclude=(FILL_DATATYPE,) if datatype is None else (), within=near)
        free -= shapes.sized(um(layout, keepout))
    existing = layer_region(layout, top, ACTIV[0], (ACTIV[1],))
    drawn = layer_region(layout, top, 1, exclude=(ACTIV[1],))
    tiles = draw_tiles(layout, free, ACTIV_PASSES, ACTIV_SPACE)
    top.shapes(layout.layer(*ACTIV)).insert(tiles)
    area = die.area()
    report(f"fill: Activ drawn {100.0 * drawn.area() / area:.2f}% fill {100.0 * (tiles.area() + existing.area()) / area:.2f}% "
           f"tiles {tiles.count()}")
    return tiles


def main():
    parser = argparse.ArgumentParser(description="Metal fill of a routed level on fixed grids.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--guide")
    parser.add_argument("--macro", action="append", default=[], help="macro whose pins keep the wider distance")
    parser.add_argument("--layers", nargs="*")
    parser.add_argument("--lanes-only", action="store_true", help="TopMetal2 only in the guide's lanes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1, help="layers drawn side by side")
    metal_fill(parser.parse_args())


if __name__ == "__main__":
    main()
