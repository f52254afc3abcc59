import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


def stale(directory, generated):
    # names of runs whose committed case file differs from the model's output
    return [name for name, scn in generated.items()
            if not (directory / f"{name}.mem").exists() or (directory / f"{name}.mem").read_text() != scn.text()]


def test_case_files_match_the_model(generated):
    assert stale(CASES, generated) == []


def test_an_altered_case_file_is_caught(generated, tmp_path):
    for name in generated:
        shutil.copy(CASES / f"{name}.mem", tmp_path / f"{name}.mem")
    victim = tmp_path / "boundary.mem"
    lines = victim.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("1" if lines[5][-1] != "1" else "2")
    victim.write_text("\n".join(lines) + "\n")
    assert stale(tmp_path, generated) == ["boundary"]
