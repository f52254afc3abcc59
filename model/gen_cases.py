import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import trf_model as m  # noqa: E402
import runs  # noqa: E402

ROOT = HERE.parent
CASES = ROOT / "tests" / "cases"


def generate(depth=None):
    depth = m.history_depth() if depth is None else depth
    return {name: runs.build(name, depth) for name in runs.RUNS}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()
    depth = m.history_depth()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.only or runs.RUNS:
        scn = runs.build(name, depth)
        (args.out / f"{name}.mem").write_text(scn.text())
        print(f"{name}: {len(scn.result.bins)} bins, {len(scn.result.road_beats)} road beats, "
              f"{len(scn.ops)} transfers, last cycle {scn.records()[-1] >> 472 & 0xFFFFFFFF}")


if __name__ == "__main__":
    main()
