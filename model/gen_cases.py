import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import trf_model as m  # noqa: E402
import runs  # noqa: E402

ROOT = HERE.parent
CASES = ROOT / "tests" / "cases"
SET_FOLDERS = {m.RELEASE_11: ".", m.RELEASE_13: "eco"}    # below the case root


def case_folder(release, root=CASES):
    return root / SET_FOLDERS[release]


def generate(depth=None, release=m.RELEASE_11):
    depth = m.history_depth() if depth is None else depth
    return {name: runs.build(name, depth, release) for name in runs.RUNS}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES, help="case root; the release 1.3 set goes to its eco/")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--release", nargs="*", choices=list(SET_FOLDERS), default=list(SET_FOLDERS))
    args = parser.parse_args()
    depth = m.history_depth()
    for release in args.release:
        folder = case_folder(release, args.out)
        folder.mkdir(parents=True, exist_ok=True)
        for name in args.only or runs.RUNS:
            scn = runs.build(name, depth, release)
            (folder / f"{name}.mem").write_text(scn.text())
            print(f"{release} {name}: {len(scn.result.bins)} bins, {len(scn.result.road_beats)} road beats, "
                  f"{len(scn.ops)} transfers, last cycle {scn.records()[-1] >> 472 & 0xFFFFFFFF}")


if __name__ == "__main__":
    main()
