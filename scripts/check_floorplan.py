#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets of each level. Pin patterns name ports; a side is west, east, south or north.
TARGETS = {
    "trf_part": {
        "utilization": 0.50,
        "utilization_tolerance": 0.02,
        "own_area": False,
        "halo_um": 10.0,
        "sides": {
            "west": ["sl_*", "edge_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"],
            "east": ["hodo_*", "cand_*", "cfg_*"],
        },
        "pins_between_macros": True,
        "macros": {
            "u_dict0*": {"edge": "north", "orient": "N"},
            "u_attr*": {"edge": "north", "orient": "N"},
            "u_dict1*": {"edge": "south", "orient": "FS"},
        },
        "chains": {"clk": 16},
        "chain_limit": 450,
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    },
    "trf_top": {
        "utilization": 0.52,
        "utilization_tolerance": 0.02,
        "own_area": True,
        "height_ratio": 1.5,
        "height_ratio_tolerance": 0.01,
        "channel_um": 40.0,
        "halo_um": 10.0,
        "sides": {
            "west": ["clk", "rst_n", "hit_*"],
            "east": ["mask_*", "road_*"],
            "south": ["pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*",
                      "prdata*", "pready", "pslverr"],
            "north": ["scan_en", "test_mode", "scan_in*", "scan_out*"],
        },
        "pins_between_macros": False,
        "macros": {
            "u_part0": {"orient": "N"},
            "u_part1": {"orient": "N"},
            "u_part2": {"orient": "N"},
            "u_part3": {"orient": "N"},
            "u_calo_inner*": {"edge": "south", "orient": "FS"},
            "u_calo_outer*": {"edge": "south", "orient": "FS"},
        },
        "column": ["u_part0", "u_part1", "u_part2", "u_part3"],
        "hit_bits_beside": True,
        "chains": {"clk": 15, "pclk": 1},
        "chain_limit": 450,
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    },
}

FLOP_PINS = {"scan_in": "SCD", "scan_enable": "SCE", "out": "Q", "clock": "CLK"}


def read_lef(paths):
    """Masters: size in um, class, and pin directions."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body, re.S))
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins,
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / unit, float(y) / unit, float(x) / unit + int(count) * float(step) / unit))
    design = {"unit": unit, "die": die, "rows": rows, "components": {}, "pins": {}, "nets": {}}

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", "nan", "nan", "N")
        design["components"][unescape(head.group(1))] = {
            "master": head.group(2), "status": status, "x": float(x) / unit, "y": float(y) / unit, "orient": orient}

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["pins"][unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / unit if place else None,
            "y": float(place.group(3)) / unit if place else None,
            "direction": (re.search(r"DIRECTION\s+(\w+)", entry) or [None, None])[1],
        }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)
        design["nets"][unescape(name.group(1))] = {"ends": ends, "layers": layers}
    return design


def box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pattern_match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def flow_setting(level, file, name, targets):
    path = Path("flow") / level / file
    if not targets.get("flow_settings", True):
        return None
    if not path.exists():
        return None
    match = re.search(rf"^set\s+{name}\s+(\S+)", path.read_text(), re.M)
    return match.group(1) if match else None


class Checker:
    def __init__(self, level, design, masters, targets):
        self.level, self.design, self.masters, self.targets = level, design, masters, targets
        self.faults = []
        self.notes = []
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            self.fail(f"no LEF for masters {', '.join(missing[:5])}")
        self.core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                     max(r[2] for r in design["rows"]), 0.0] if design["rows"] else list(design["die"])
        row_height = min((m["height"] for m in masters.values() if m["class"] == "CORE"), default=0.0)
        if design["rows"]:
            self.core[3] = max(r[1] for r in design["rows"]) + row_height

    def fail(self, text):
        self.faults.append(text)

    def macros(self):
        return {name: c for name, c in self.design["components"].items()
                if self.masters.get(c["master"], {}).get("class") == "BLOCK"}

    def check_utilization(self):
        area = {"cells": 0.0, "macros": 0.0}
        for component in self.design["components"].values():
            master = self.masters.get(component["master"])
            if not master or component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            kind = "macros" if master["class"] == "BLOCK" else "cells"
            area[kind] += master["width"] * master["height"]
        x0, y0, x1, y1 = self.core
        core_area = (x1 - x0) * (y1 - y0)
        target, tolerance = self.targets["utilization"], self.targets["utilization_tolerance"]
        if self.targets["own_area"]:
            column = self.column_box()
            if column is None:
                return
            channel = self.measured_channel()
            partitions = sum(self.masters[c["master"]]["width"] * self.masters[c["master"]]["height"]
                             for name, c in self.macros().items() if name in self.targets["column"])
            column_area = (column[2] - column[0] + 2 * channel) * (column[3] - column[1] + 2 * channel)
            used = (area["cells"] + area["macros"] - partitions) / (core_area - column_area)
        else:
            used = (area["cells"] + area["macros"]) / core_area
        self.notes.append(f"utilization {used:.3f} (target {target:g} within {tolerance:g})")
        if abs(used - target) > tolerance:
            self.fail(f"utilization {used:.3f} is not within {tolerance} of {target}")
        setting = flow_setting(self.level, "floorplan.tcl", "utilization", self.targets)
        if setting is not None and abs(float(setting) - target) > 1e-9:
            self.fail(f"flow/{self.level}/floorplan.tcl sets utilization {setting}, the target is {target}")

    def measured_channel(self):
        """The widest gap between neighbouring partitions, which the flow also keeps around the column."""
        macros = self.macros()
        boxes = [box(macros[n], self.masters[macros[n]["master"]]) for n in self.targets["column"] if n in macros]
        gaps = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
        return max(gaps) if gaps else self.targets["channel_um"]

    def column_box(self):
        names = self.targets.get("column", [])
        boxes = []
        for name in names:
            component = self.design["components"].get(name)
            if component is None:
                self.fail(f"partition {name} is missing")
                return None
            boxes.append(box(component, self.masters[component["master"]]))
        return min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)

    def check_macros(self):
        macros = self.macros()
        x0, y0, x1, y1 = self.core
        for pattern, rule in self.targets["macros"].items():
            found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
            if len(found) != 1:
                self.fail(f"macro {pattern}: found {len(found)}")
                continue
            component = macros[found[0]]
            bx0, by0, bx1, by1 = box(component, self.masters[component["master"]])
            if component["orient"] != rule["orient"]:
                self.fail(f"macro {found[0]} is {component['orient']}, not {rule['orient']}")
            edge = rule.get("edge")
            near = 1.0 + max(m["height"] for m in self.masters.values() if m["class"] == "CORE")
            if edge == "north" and y1 - by1 > near or edge == "south" and by0 - y0 > near \
                    or edge == "east" and x1 - bx1 > near or edge == "west" and bx0 - x0 > near:
                self.fail(f"macro {found[0]} is not on the {edge} edge")
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fail(f"macro {found[0]} is {component['status']}")
        column = self.targets.get("column")
        if column:
            ys = [macros[name]["y"] for name in column if name in macros]
            xs = {macros[name]["x"] for name in column if name in macros}
            if ys != sorted(ys) or len(xs) != 1:
                self.fail("partitions do not stand in one column from u_part0 south to u_part3 north")

    def check_outline(self):
        ratio = self.targets.get("height_ratio")
        if ratio:
            dx0, dy0, dx1, dy1 = self.design["die"]
            measured = (dy1 - dy0) / (dx1 - dx0)
            tolerance = self.targets["height_ratio_tolerance"]
            self.notes.append(f"outline {dx1 - dx0:.2f} x {dy1 - dy0:.2f} um, height {measured:.4f} times the width")
            if abs(measured / ratio - 1) > tolerance:
                self.fail(f"outline is {measured:.4f} times as tall as wide, not {ratio} within {tolerance:.0%}")
        column = self.targets.get("column")
        if column:
            macros = self.macros()
            boxes = [box(macros[n], self.masters[macros[n]["master"]]) for n in column if n in macros]
            gaps = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
            if gaps:
                self.notes.append(f"channels between partitions {min(gaps):.2f} to {max(gaps):.2f} um")
            for gap in gaps:
                if gap > self.targets["channel_um"] + 1e-6:
                    self.fail(f"channel of {gap:.2f} um between partitions is wider than {self.targets['channel_um']}")

    def check_keepouts(self):
        halo = self.targets["halo_um"]
        blocked = [box(c, self.masters[c["master"]]) for c in self.macros().values()]
        inside = 0
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if not master or master["class"] == "BLOCK":
                continue
            cx = component["x"] + master["width"] / 2
            cy = component["y"] + master["height"] / 2
            for bx0, by0, bx1, by1 in blocked:
                if bx0 - halo + 0.5 < cx < bx1 + halo - 0.5 and by0 - halo + 0.5 < cy < by1 + halo - 0.5:
                    inside += 1
                    if inside <= 3:
                        self.fail(f"cell {name} lies inside a macro's keep-out")
        if inside > 3:
            self.fail(f"{inside} cells in all lie inside macro keep-outs")

    def side_of(self, pin):
        dx0, dy0, dx1, dy1 = self.design["die"]
        gaps = {"west": pin["x"] - dx0, "east": dx1 - pin["x"], "south": pin["y"] - dy0, "north": dy1 - pin["y"]}
        return min(gaps, key=gaps.get)

    def check_pins(self):
        sides = self.targets["sides"]
        layers = self.targets["signal_layers"]
        band = None
        if self.targets["pins_between_macros"]:
            south = [box(c, self.masters[c["master"]])[3] for n, c in self.macros().items() if c["orient"] == "FS"]
            north = [box(c, self.masters[c["master"]])[1] for n, c in self.macros().items() if c["orient"] == "N"]
            if south and north:
                band = (max(south), min(north))
        for name, pin in self.design["pins"].items():
            if pin["x"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            base = name.split("[")[0]
            wanted = [side for side, patterns in sides.items() if pattern_match(base, patterns) or pattern_match(name, patterns)]
            side = self.side_of(pin)
            if not wanted:
                self.fail(f"pin {name} has no side in the targets")
            elif side not in wanted:
                self.fail(f"pin {name} is on the {side} edge, not {wanted[0]}")
            if pin["layer"] not in layers:
                self.fail(f"pin {name} is on {pin['layer']}, outside {layers[0]}..{layers[-1]}")
            if band and not band[0] <= pin["y"] <= band[1]:
                self.fail(f"pin {name} lies outside the logic band between the macro strips")
        if self.targets.get("hit_bits_beside"):
            self.check_hit_bits()

    def check_hit_bits(self):
        macros = self.macros()
        for p, name in enumerate(self.targets["column"]):
            if name not in macros:
                continue
            _, y0, _, y1 = box(macros[name], self.masters[macros[name]["master"]])
            for lane in range(3):
                for w in range(32 * p, 32 * p + 32):
                    pin = self.design["pins"].get(f"hit_data[{128 * lane + w}]")
                    if pin and not y0 <= pin["y"] <= y1:
                        self.fail(f"hit_data[{128 * lane + w}] is not beside {name}")

    def check_layers(self):
        layers = set(self.targets["signal_layers"])
        for name, net in self.design["nets"].items():
            wrong = set(net["layers"]) - layers
            if wrong:
                self.fail(f"net {name} is routed on {', '.join(sorted(wrong))}")
        setting = flow_setting(self.level, "setup.tcl", "signal_layers", self.targets)
        expected = f"{self.targets['signal_layers'][0]}-{self.targets['signal_layers'][-1]}"
        if setting is not None and setting != expected:
            self.fail(f"flow/{self.level}/setup.tcl routes signals on {setting}, not {expected}")

    def check_chains(self):
        drivers, loads = {}, defaultdict(list)
        for name, net in self.design["nets"].items():
            for inst, pin in net["ends"]:
                if inst == "PIN":
                    direction = self.design["pins"].get(pin, {}).get("direction")
                    (drivers.__setitem__(name, ("PIN", pin)) if direction == "INPUT" else loads[name].append(("PIN", pin)))
                    continue
                component = self.design["components"].get(inst)
                master = self.masters.get(component["master"]) if component else None
                direction = master["pins"].get(pin) if master else None
                if direction == "OUTPUT":
                    drivers[name] = (inst, pin)
                else:
                    loads[name].append((inst, pin))
        net_of = {}
        for name, net in self.design["nets"].items():
            for end in net["ends"]:
                net_of[end] = name

        def clock_of(inst):
            for _ in range(64):
                for pin in ("CLK", "A"):
                    net = net_of.get((inst, pin))
                    if net:
                        break
                else:
                    return None
                driver = drivers.get(net)
                if driver is None:
                    return None
                if driver[0] == "PIN":
                    return driver[1]
                inst = driver[0]
            return None

        def through_buffers(net):
            """Nets and loads reached from a net through buffers and inverters, which port and repair steps put into
            chains and scan-enable trees."""
            found, pending, seen = [], [net], set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    master = self.masters.get(self.design["components"].get(inst, {}).get("master"), {})
                    pins = set(master.get("pins", {})) - {"VDD", "VSS"}
                    if inst != "PIN" and pin == "A" and pins in ({"A", "X"}, {"A", "Y"}):
                        output = net_of.get((inst, (pins - {"A"}).pop()))
                        if output:
                            pending.append(output)
                    else:
                        found.append((inst, pin))
            return seen, found

        def reached(net):
            return through_buffers(net)[1]

        # A flip-flop is a chain member only if its scan enable comes from scan_en. An ECO may use a spare
        # flip-flop's scan inputs as a write enable and data, and its scan data pin can then hang on a
        # chain's net.
        enable_nets = through_buffers(net_of[("PIN", "scan_en")])[0] if ("PIN", "scan_en") in net_of else set()

        def chain_member(inst):
            return not enable_nets or net_of.get((inst, FLOP_PINS["scan_enable"])) in enable_nets

        limit = self.targets["chain_limit"]
        setting = flow_setting(self.level, "setup.tcl", "scan_limit", self.targets)
        if setting is not None and int(setting) > limit:
            self.fail(f"flow/{self.level}/setup.tcl allows chains of {setting} flops, over {limit}")
        counts = defaultdict(int)
        chained = set()
        for name, pin in self.design["pins"].items():
            if not name.startswith("scan_in["):
                continue
            port = name[len("scan_in"):]
            net = net_of.get(("PIN", name))
            flops, clocks = [], set()
            while net:
                nexts = [end for end in reached(net) if end[1] == FLOP_PINS["scan_in"] and chain_member(end[0])]
                if len(nexts) != 1:
                    break
                inst = nexts[0][0]
                if inst in chained:
                    self.fail(f"chain {port} loops back at {inst}")
                    break
                chained.add(inst)
                flops.append(inst)
                clocks.add(clock_of(inst))
                net = net_of.get((inst, FLOP_PINS["out"]))
            if not flops:
                continue
            if ("PIN", f"scan_out{port}") not in reached(net):
                self.fail(f"chain {port} does not end on scan_out{port}")
            if len(flops) > limit:
                self.fail(f"chain {port} holds {len(flops)} flops, over {limit}")
            if len(clocks) != 1 or None in clocks:
                self.fail(f"chain {port} has clocks {sorted(str(c) for c in clocks)}")
            else:
                counts[clocks.pop()] += 1
        if counts or self.targets.get("require_chains", False):
            for clock, number in self.targets["chains"].items():
                if counts.get(clock, 0) != number:
                    self.fail(f"{counts.get(clock, 0)} chains on {clock}, target {number}")
            self.notes.append("chains " + ", ".join(f"{c}: {n}" for c, n in sorted(counts.items())))
        else:
            self.notes.append("no stitched chains yet")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--start-def", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--targets", help="JSON file whose keys replace the level's targets")
    parser.add_argument("--skip", action="append", default=[], help="a check to leave out, with its reason given in the caller")
    args = parser.parse_args()

    targets = dict(TARGETS[args.level])
    if args.targets:
        targets.update(json.loads(Path(args.targets).read_text()))
    masters = read_lef(args.lef)
    checker = Checker(args.level, read_def(args.def_file), masters, targets)
    start = Checker(args.level, read_def(args.start_def), masters, targets) if args.start_def else checker
    for name in ("utilization", "outline", "macros", "keepouts", "pins", "layers", "chains"):
        if name in args.skip:
            print(f"skipped: {name}")
            continue
        getattr(start if name == "utilization" else checker, f"check_{name}")()
    if start is not checker:
        checker.faults[:0] = start.faults
        checker.notes[:0] = start.notes
    for note in checker.notes:
        print(f"note: {note}")
    for fault in checker.faults:
        print(f"FAIL: {fault}")
    print(f"check_floorplan {args.level}: {'FAIL' if checker.faults else 'PASS'}, {len(checker.faults)} faults")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
