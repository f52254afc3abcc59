#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

PART_UTILIZATION = 0.50
TOP_UTILIZATION = 0.52
HEIGHT_RATIO = 1.5
# Channels of ten rows, the most under 40 um that keeps every partition on the row grid.
CHANNEL = 37.8
MARGIN_X = 4.8
MARGIN_Y = 7.56
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PARTITIONS = 4

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Top instances by strip; cells outside these modules are shared out in proportion. The calorimeter
# tables and their logic lie in the south strip, because beside the partitions they left the east
# strip too narrow to route.
STRIPS = {
    "west": ["u_slice*", "u_edges"],
    "south": ["u_apb", "u_cfg", "u_core_reset", "u_apb_reset", "u_calo*"],
    "east": ["u_mask_ring", "u_capture*", "u_merge", "u_trigger", "u_road", "u_bin_data", "u_bins"],
}
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TABLE_HALO = 10.0
# Room beside the partitions is shared out by the strips' cell areas, and then this much more goes to the
# east strip for its wires. Its upright wires on Metal2 and Metal4 were about twice the west strip's in
# the same width (top-27: 204 to 243 a layer against 103 to 141, of about 270 tracks), and the top
# routed clean or not by small differences in its inputs. 42 sites (20.16 um) leave the west strip's
# cells at about 67% to start, and the east strip about 1.2 times its tracks.
EAST_WIRE_SITES = 42


def fail(message):
    sys.exit(f"outline: {message}")


def read_sizes(paths):
    """Width and height in um of every master."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def instances(path):
    """(master, instance name) of each cell of a flat netlist."""
    text = Path(path).read_text()
    return re.findall(r"^\s*(\w+)\s+\\?([^\s(]+)\s*\(", text, re.M)


def netlist_area(path, sizes, skip=()):
    """Area in um2 of cells and macros, every plain flop counted as its scan twin, by top instance."""
    areas = {}
    for master, name in instances(path):
        if master in ("module",) or master in skip:
            continue
        master = SCAN_TWINS.get(master, master)
        if master not in sizes:
            fail(f"{path}: no LEF size for {master}")
        head = name.split(".")[0]
        areas[head] = areas.get(head, 0.0) + sizes[master][0] * sizes[master][1]
    return areas


def strip_of(head):
    for strip, patterns in STRIPS.items():
        if any(re.fullmatch(p.replace("*", ".*"), head) for p in patterns):
            return strip
    return None


def snap(value, step):
    return step * round(value / step)


def snap_up(value, step):
    return step * math.ceil(value / step - 1e-9)


def solve(part_area, strip_areas):
    """Partition core width at which the top's outline is exactly HEIGHT_RATIO times as tall as wide."""
    core_area = part_area / PART_UTILIZATION
    need = {strip: area / TOP_UTILIZATION for strip, area in strip_areas.items()}

    def layout(core_width):
        part_width = core_width + 2 * MARGIN_X
        part_height = core_area / core_width + 2 * MARGIN_Y
        column_width = part_width + 2 * CHANNEL
        column_height = PARTITIONS * part_height + (PARTITIONS + 1) * CHANNEL
        west = need["west"] / column_height
        east = need["east"] / column_height
        width = west + column_width + east
        south = need["south"] / width
        height = south + column_height
        return dict(part_width=part_width, part_height=part_height, west=west, east=east, south=south,
                    width=width, height=height)

    def error(core_width):
        shape = layout(core_width)
        return (shape["height"] + 2 * MARGIN_Y) - HEIGHT_RATIO * (shape["width"] + 2 * MARGIN_X)

    low, high = 200.0, 10000.0
    if error(low) * error(high) > 0:
        fail("no partition width gives the outline's ratio")
    for _ in range(200):
        middle = (low + high) / 2
        if error(low) * error(middle) <= 0:
            high = middle
        else:
            low = middle
    return core_area, low, layout(low)


def main():
    parser = argparse.ArgumentParser(description="Derive the partition's and the top's outlines from the synthesized areas.")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    part_area = sum(netlist_area(args.part_netlist, sizes).values())
    top_areas = netlist_area(args.top_netlist, sizes, skip=("trf_part",))

    named = {"west": 0.0, "south": 0.0, "east": 0.0}
    glue = 0.0
    for head, area in top_areas.items():
        strip = strip_of(head)
        if strip:
            named[strip] += area
        else:
            glue += area
    total = sum(named.values())
    strip_areas = {strip: area * (1 + glue / total) for strip, area in named.items()}
    own_area = total + glue

    if TABLE not in sizes:
        fail(f"no LEF for {TABLE}")
    core_area, width, shape = solve(part_area, strip_areas)

    # Snap the partition to the site grid and rows, then size the south strip again so that the own area
    # keeps its utilization; a small error there moves the utilization far, because it is a difference.
    part_core_width = snap(width, SITE_WIDTH)
    part_core_height = snap(core_area / part_core_width, ROW_HEIGHT)
    part_width = part_core_width + 2 * MARGIN_X
    part_height = part_core_height + 2 * MARGIN_Y
    column_width = part_width + 2 * CHANNEL
    column_height = PARTITIONS * part_height + (PARTITIONS + 1) * CHANNEL
    region = own_area / TOP_UTILIZATION + column_width * column_height
    # height * ((height + 2 my) / ratio - 2 mx) = region
    b = 2 * MARGIN_Y / HEIGHT_RATIO - 2 * MARGIN_X
    height = (-b + (b * b + 4 * region / HEIGHT_RATIO) ** 0.5) / (2 / HEIGHT_RATIO)
    # the tables stand in the south strip with their halo
    least_south = sizes[TABLE][1] + TABLE_HALO
    south = max(snap(height - column_height, ROW_HEIGHT), snap_up(least_south, ROW_HEIGHT))
    top_core_height = south + column_height
    top_core_width = snap((top_core_height + 2 * MARGIN_Y) / HEIGHT_RATIO - 2 * MARGIN_X, SITE_WIDTH)
    sides = top_core_width - column_width
    west = snap(sides * shape["west"] / (shape["west"] + shape["east"]), SITE_WIDTH) - EAST_WIRE_SITES * SITE_WIDTH
    east = sides - west
    ratio = (top_core_height + 2 * MARGIN_Y) / (top_core_width + 2 * MARGIN_X)
    own_region = top_core_width * top_core_height - column_width * column_height

    lines = [
        f"# Generated by scripts/outline.py from {args.part_netlist} and {args.top_netlist}.",
        f"# partition area {part_area:.1f} um2, top own area {own_area:.1f} um2"
        f" (west {strip_areas['west']:.1f}, east {strip_areas['east']:.1f}, south {strip_areas['south']:.1f})",
        f"# top outline {top_core_width + 2 * MARGIN_X:.2f} x {top_core_height + 2 * MARGIN_Y:.2f} um, ratio {ratio:.4f}",
        f"# partition utilization {part_area / (part_core_width * part_core_height):.4f},"
        f" top own utilization {own_area / own_region:.4f}",
        f"set outline_channel {CHANNEL}",
        f"set outline_margin_x {MARGIN_X}",
        f"set outline_margin_y {MARGIN_Y}",
        f"set outline_part_core_width {part_core_width:.2f}",
        f"set outline_part_core_height {part_core_height:.2f}",
        f"set outline_top_core_width {top_core_width:.2f}",
        f"set outline_top_core_height {top_core_height:.2f}",
        f"set outline_west_width {west:.2f}",
        f"set outline_east_width {east:.2f}",
        f"set outline_south_height {south:.2f}",
    ]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:4]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
