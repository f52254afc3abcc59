import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def spares_near(*settings):
    threads = os.environ.get("THREADS", "4")
    return subprocess.run(["make", "--no-print-directory", "spares-near", f"THREADS={threads}", *settings],
                          cwd=ROOT, capture_output=True, text=True)


# The kind is checked against the level's mix before the database is read, so no build is needed.
def test_spares_near_fails_on_unknown_kind():
    result = spares_near("LEVEL=trf_part", "KIND=nand3", "AT=120.5 340.0")
    assert result.returncode != 0
    assert "FAIL: unknown spare kind 'nand3'" in result.stdout, result.stdout + result.stderr


def test_spares_near_fails_on_unknown_level():
    result = spares_near("LEVEL=trf_mid", "KIND=nand2", "AT=120.5 340.0")
    assert result.returncode != 0
    assert "LEVEL must be trf_part or trf_top" in result.stderr
