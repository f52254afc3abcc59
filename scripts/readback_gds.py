#!/usr/bin/env python3
"""Read hand-off GDS files back and print their top cell, cell count and layers."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", action="append", required=True, help="LEVEL=FILE")
    args = parser.parse_args()

    status = 0
    for item in args.gds:
        level, path = item.split("=", 1)
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"readback {level} gds FAIL {path}: {error}")
            status = 1
            continue
        tops = [cell.name for cell in layout.top_cells()]
        layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
        verdict = "ok" if tops == [level] else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"readback {level} gds {verdict} top {','.join(tops)} cells {layout.cells()} "
              f"layers {len(layers)} dbu {layout.dbu}")
    sys.exit(status)


if __name__ == "__main__":
    main()
