#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
KIT_LAYERS = Path("ihp-sg13g2") / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"


class CheckError(Exception):
    pass


# LAYER NAMES
def read_layer_names(path):
    """Returns layer number -> layer name and (layer, datatype) -> full name from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read layer names from {path}: {error}")
    numbers, purposes = {}, {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if not name or not match:
            continue
        number, datatype = int(match[1]), int(match[2])
        layer = name.split(".")[0]
        if numbers.setdefault(number, layer) != layer:
            raise CheckError(f"layer {number} is named both {numbers[number]} and {layer} in {path}")
        purposes[(number, datatype)] = name
    if not numbers:
        raise CheckError(f"no layer names in {path}")
    return numbers, purposes


def kit_layer_file(given):
    if given:
        return Path(given)
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("no --layers given and PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / KIT_LAYERS


# LAYOUT SIDE
class Side:
    """One GDS file seen from its top cell: cells, layers, instance multisets and flat multiplicities."""

    def __init__(self, path, top_name):
        if not Path(path).is_file():
            raise CheckError(f"no GDS file {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name not in tops:
            raise CheckError(f"{path} has no top cell {top_name} (top cells: {' '.join(tops) or 'none'})")
        self.top = self.layout.cell(top_name)

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise CheckError(f"{path} has a layer without a GDS number ({info})")
            self.layers[(info.layer, info.datatype)] = index

        indexes = {self.top.cell_index(), *self.top.called_cells()}
        self.cells = {self.layout.cell(index).name: self.layout.cell(index) for index in indexes}

        self.instances = {}
        self.multiplicity = collections.Counter({top_name: 1})
        for index in self.layout.each_cell_top_down():
            if index not in indexes:
                continue
            cell = self.layout.cell(index)
            keys = collections.Counter()
            for instance in cell.each_inst():
                array = instance.cell_inst
                child = self.layout.cell(array.cell_index).name
                key = (child, str(array.cplx_trans))
                if array.is_regular_array():
                    key += (str(array.a), str(array.b), array.na, array.nb)
                keys[key] += 1
                self.multiplicity[child] += self.multiplicity[cell.name] * array.size()
            self.instances[cell.name] = keys

        self.drawn = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in indexes:
                continue
            cell = self.layout.cell(index)
            drawn = {pair for pair, layer in self.layers.items() if not cell.shapes(layer).is_empty()}
            for child in cell.each_child_cell():
                drawn |= self.drawn[self.layout.cell(child).name]
            self.drawn[cell.name] = drawn

    def shapes(self, cell_name, pair):
        if pair not in self.layers:
            return None
        shapes = self.cells[cell_name].shapes(self.layers[pair])
        return None if shapes.is_empty() else shapes

    def flat_count(self, pair):
        if pair not in self.layers:
            return 0
        layer = self.layers[pair]
        return sum(self.multiplicity[name] * cell.shapes(layer).size() for name, cell in self.cells.items())

    def region(self, pair, store):
        if pair not in self.layers:
            return None
        return db.Region(self.top.begin_shapes_rec(self.layers[pair]), store)

    def flat_texts(self, pair):
        if pair not in self.layers:
            return collections.Counter()
        layer = self.layers[pair]
        iterator = self.top.begin_shapes_rec(layer)
        iterator.shape_flags = db.Shapes.STexts

        # Prune subtrees without texts on this layer, because a full walk of the top takes tens of seconds
        # per layer.
        holders = {name for name, cell in self.cells.items() if any(True for _ in cell.shapes(layer).each(db.Shapes.STexts))}
        visited = {name for name in self.cells if holders & ({name} | {self.layout.cell(index).name for index in self.cells[name].called_cells()})}
        iterator.unselect_cells([self.cells[name].cell_index() for name in self.cells if name not in visited])

        texts = collections.Counter()
        for item in iterator.each():
            text = item.shape().text.transformed(item.trans())
            texts[(text.string, str(text.trans))] += 1
        return texts


def shape_key(shape):
    if shape.is_text():
        return ("text", shape.text.string, str(shape.text.trans))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", str(shape.polygon))
    return ("other", str(shape))


def shape_multiset(shapes):
    return collections.Counter(shape_key(shape) for shape in shapes.each())


# COMPARISON
def cell_screen(before, after, pairs):
    """Returns the (layer, datatype) pairs that the two hierarchies may draw differently.

    A pair left out is drawn identically: every cell reached from both tops holds the same shapes on it, and
    every instance that differs is charged to every pair its child subtree draws."""
    flagged = set()
    for name in before.cells.keys() & after.cells.keys():
        for pair in pairs - flagged:
            shapes_before, shapes_after = before.shapes(name, pair), after.shapes(name, pair)
            if shapes_before is None and shapes_after is None:
                continue
            if shapes_before is None or shapes_after is None or shapes_before.size() != shapes_after.size():
                flagged.add(pair)
            elif shape_multiset(shapes_before) != shape_multiset(shapes_after):
                flagged.add(pair)
        for key in before.instances[name] - after.instances[name]:
            flagged |= before.drawn[key[0]]
        for key in after.instances[name] - before.instances[name]:
            flagged |= after.drawn[key[0]]
    return flagged


def flat_differs(before, after, pair, store):
    region_before, region_after = before.region(pair, store), after.region(pair, store)
    if region_before is None or region_after is None:
        geometry = not (region_after if region_before is None else region_before).is_empty()
    else:
        geometry = not (region_before ^ region_after).is_empty()
    return geometry or before.flat_texts(pair) != after.flat_texts(pair)


def stack_order(name):
    return METAL_STACK.index(name) if name in METAL_STACK else len(METAL_STACK)


def compare(args, say):
    numbers, purposes = read_layer_names(kit_layer_file(args.layers))
    for name in args.allow:
        if name not in METAL_STACK:
            raise CheckError(f"--allow {name} is not a layer of the metal stack ({' '.join(METAL_STACK)})")

    started = time.time()
    before = Side(args.before, args.top)
    after = Side(args.after, args.top)
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {before.layout.dbu} um before, {after.layout.dbu} um after")

    pairs = set(before.layers) | set(after.layers)
    unknown = sorted(pair for pair in pairs if pair[0] not in numbers)
    if unknown:
        raise CheckError("layer numbers not named by the kit: " + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    flagged = cell_screen(before, after, pairs)
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = {pair for pair in flagged if flat_differs(before, after, pair, store)}

    rows = []
    for pair in sorted(pairs, key=lambda pair: (stack_order(numbers[pair[0]]), pair)):
        layer = numbers[pair[0]]
        rows.append((purposes.get(pair, layer), f"{pair[0]}/{pair[1]}", "metal" if layer in METAL_STACK else "base",
                     str(before.flat_count(pair)), str(after.flat_count(pair)), "changed" if pair in changed else "same",
                     "flat" if pair in flagged else "cells"))
    header = ("layer", "gds", "class", "before", "after", "result", "by")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        say("  ".join(value.ljust(width) if column < 3 else value.rjust(width) if column < 5 else value.ljust(width)
                      for column, (value, width) in enumerate(zip(row, widths))).rstrip())

    names = sorted({numbers[pair[0]] for pair in changed}, key=lambda name: (stack_order(name), name))
    say(f"changed masks: {' '.join(names) or 'none'}")
    base = sorted(f"{purposes.get(pair, numbers[pair[0]])} {pair[0]}/{pair[1]}" for pair in changed if numbers[pair[0]] not in METAL_STACK)
    say(f"base layers: {'unchanged' if not base else 'changed ' + ', '.join(base)}")
    outside = [name for name in names if name in METAL_STACK and name not in args.allow]
    say(f"note: {len(pairs)} layer/datatype pairs, {len(flagged)} compared flat, {time.time() - started:.1f} s")

    if base or outside:
        if base:
            say(f"FAIL: base layers changed: {', '.join(base)}")
        if outside:
            say(f"FAIL: metal layers changed outside the allowed set ({' '.join(args.allow) or 'none'}): {' '.join(outside)}")
        return 1
    say(f"PASS: {args.top} base layers unchanged, changed masks {' '.join(names) or 'none'} within the allowed set")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mask by mask comparison of a GDS file after a metal-only ECO with its release.")
    parser.add_argument("--before", required=True, help="release GDS")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True, help="top cell name in both files")
    parser.add_argument("--layers", help="KLayout layer properties file with the layer names (the kit's by default)")
    parser.add_argument("--allow", nargs="*", default=[], help="metal stack layers the ECO may change")
    parser.add_argument("--report", help="copy of the printed report")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        status = compare(args, say)
    except CheckError as error:
        say(f"FAIL: {error}")
        status = 1
    except RuntimeError as error:
        say(f"FAIL: comparison stopped: {error}")
        status = 1
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
