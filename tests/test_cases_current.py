import copy
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import runs  # noqa: E402
import trf_model as m  # noqa: E402

CASES = gen_cases.case_folder(m.RELEASE_11)
ECO_CASES = gen_cases.case_folder(m.RELEASE_13)
# runs of the release 1.3 set that hold its own cases; the others differ from release 1.1 only in the header
ECO_RUNS = {"registers", "thresholds", "workload", "random", "masks"}


@pytest.fixture(scope="module")
def generated_eco():
    return gen_cases.generate(release=m.RELEASE_13)


def stale(directory, generated):
    # names of runs whose committed case file differs from the model's output
    return [name for name, scn in generated.items()
            if not (directory / f"{name}.mem").exists() or (directory / f"{name}.mem").read_text() != scn.text()]


def altered(directory, generated, tmp_path):
    for name in generated:
        shutil.copy(directory / f"{name}.mem", tmp_path / f"{name}.mem")
    victim = tmp_path / "boundary.mem"
    lines = victim.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("1" if lines[5][-1] != "1" else "2")
    victim.write_text("\n".join(lines) + "\n")
    return stale(tmp_path, generated)


def test_case_files_match_the_model(generated):
    assert stale(CASES, generated) == []


def test_an_altered_case_file_is_caught(generated, tmp_path):
    assert altered(CASES, generated, tmp_path) == ["boundary"]


def test_release_13_case_files_match_the_model(generated_eco):
    assert stale(ECO_CASES, generated_eco) == []


def test_an_altered_release_13_case_file_is_caught(generated_eco, tmp_path):
    assert altered(ECO_CASES, generated_eco, tmp_path) == ["boundary"]


def test_release_13_records_differ_only_in_its_own_runs(generated, generated_eco):
    changed = {name for name in generated if generated[name].records() != generated_eco[name].records()}
    assert changed == ECO_RUNS


def test_a_sweep_short_of_a_landing_cycle_is_caught(generated_eco):
    scn = copy.copy(generated_eco["masks"])
    runs.check_ring_sweep(scn)
    skew, swept = scn.ring_sweeps[1]
    scn.ring_sweeps = [(skew, swept[1:])]
    with pytest.raises(m.ModelError, match="puts cycle 2"):
        runs.check_ring_sweep(scn)
