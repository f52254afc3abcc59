#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_common import read_def, read_lef

# Cells that pass a clock on: input pin, output pin.
TREE_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_inv_": ("A", "Y"), "sg13g2_slgcp_": ("CLK", "GCLK"),
              "sg13g2_lgcp_": ("CLK", "GCLK")}


def tree_pins(master):
    for prefix, pins in TREE_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def clock_nets(design, ports):
    """Nets of each clock's tree, from its port through buffers, inverters and clock gates."""
    net_of = {}
    for name, net in design["nets"].items():
        for end in net["ends"]:
            net_of[end] = name
    found = {}
    for port in ports:
        pending = [net_of[("PIN", port)]] if ("PIN", port) in net_of else []
        while pending:
            name = pending.pop()
            if name in found:
                continue
            found[name] = port
            for inst, pin in design["nets"][name]["ends"]:
                pins = tree_pins(design["components"].get(inst, ""))
                if pins and pin == pins[0] and (inst, pins[1]) in net_of:
                    pending.append(net_of[(inst, pins[1])])
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of routed clock-trunk length on the trunk layers at double width.")
    parser.add_argument("--name", required=True, help="name of the check in the result line")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--clock", action="append", default=["clk"], help="clock ports")
    parser.add_argument("--layers", default="Metal4,Metal5")
    parser.add_argument("--target", type=float, default=95.0, help="least share in percent")
    parser.add_argument("--rule", help="the long-life Tcl set-up, whose trunk rule is printed beside the result")
    args = parser.parse_args()

    target = f">={args.target:g}%"
    if not Path(args.def_file).is_file():
        print(f"CHECK {args.name} FAIL no_routed_DEF_{args.def_file} {target}")
        return 1
    lef = read_lef(args.lef)
    design = read_def(args.def_file, wires=True, lef_vias=lef["vias"])
    layers = args.layers.split(",")
    wide = {layer: 2 * lef["widths"][layer] for layer in layers}
    if args.rule:
        widths = re.findall(r"(Metal\d)\s+([\d.]+)", re.search(r"-width\s+\{([^}]*)\}", Path(args.rule).read_text()).group(1))
        print("note: trunk rule widths " + ", ".join(f"{layer} {width} um" for layer, width in widths)
              + "; double width is " + ", ".join(f"{layer} {width:g} um" for layer, width in wide.items()))

    # TRUNK NETS
    # A trunk net feeds at least one buffer, inverter or clock gate of the tree; leaf nets feed sinks only.
    clocks = clock_nets(design, args.clock)
    trunks = []
    for name in clocks:
        net = design["nets"][name]
        for inst, pin in net["ends"]:
            pins = tree_pins(design["components"].get(inst, ""))
            if pins and pin == pins[0]:
                trunks.append(name)
                break

    # LENGTH BY LAYER AND WIDTH
    by_layer = defaultdict(float)
    on_rule = 0.0
    unrouted = []
    for name in trunks:
        net = design["nets"][name]
        if not net["wires"]:
            unrouted.append(name)
        for layer, taper, tapered, length in net["wires"]:
            rule = None if tapered else taper or net["rule"]
            width = design["rules"].get(rule, {}).get(layer, lef["widths"].get(layer, 0.0))
            by_layer[layer] += length
            if layer in wide and width >= wide[layer] - 1e-6:
                on_rule += length
    total = sum(by_layer.values())
    print(f"note: {len(trunks)} trunk nets of {len(clocks)} clock nets on {', '.join(args.clock)}")
    for layer in sorted(by_layer):
        print(f"note: {layer} {by_layer[layer]:.1f} um")
    if not trunks or total == 0.0:
        print(f"CHECK {args.name} FAIL no_routed_clock_trunk {target}")
        return 1
    if unrouted:
        print(f"FAIL: {len(unrouted)} trunk nets have no wires, first {unrouted[0]}")
    share = 100.0 * on_rule / total
    verdict = "PASS" if share >= args.target and not unrouted else "FAIL"
    print(f"CHECK {args.name} {verdict} {share:.1f}%_of_{total:.0f}um {target}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
