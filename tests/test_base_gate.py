import hashlib
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "base_gate.py"


def release(tmp_path):
    """Two base files and a checksum list of them in the release format."""
    part = tmp_path / "trf_part.gds"
    top = tmp_path / "trf_top.gds"
    part.write_bytes(bytes(range(256)) * 40)
    top.write_bytes(b"top stream " * 500)
    listing = tmp_path / "handoff.sha256"
    listing.write_text("# checksums of the release run\n"
                       + "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.name}\n" for path in (part, top))
                       + f"{'0' * 64}  trf_part.lef\n")
    return listing, part, top


def gate(listing, *files):
    result = subprocess.run([sys.executable, str(SCRIPT), "--list", str(listing),
                             *(word for name, path in files for word in ("--file", f"{name}={path}"))],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines(), result.stdout + result.stderr


def test_release_files_pass(tmp_path):
    listing, part, top = release(tmp_path)
    code, lines, output = gate(listing, ("trf_part.gds", part), ("trf_top.gds", top))
    assert code == 0, output
    assert lines[-1].startswith("PASS:")


def test_one_changed_byte_fails(tmp_path):
    listing, part, top = release(tmp_path)
    data = bytearray(part.read_bytes())
    data[5000] ^= 0x01
    part.write_bytes(bytes(data))
    expected = next(line.split()[0] for line in listing.read_text().splitlines() if line.endswith(" trf_part.gds"))
    code, lines, output = gate(listing, ("trf_part.gds", part), ("trf_top.gds", top))
    assert code == 1, output
    assert f"FAIL: trf_part.gds expected {expected}, found {hashlib.sha256(bytes(data)).hexdigest()} ({part})" in lines
    assert lines[-1].startswith("FAIL:")


def test_missing_file_fails(tmp_path):
    listing, part, top = release(tmp_path)
    code, lines, output = gate(listing, ("trf_part.gds", tmp_path / "absent.gds"), ("trf_top.gds", top))
    assert code == 1, output
    assert any(line.startswith("FAIL: trf_part.gds expected") and "absent.gds" in line for line in lines)


def test_name_absent_from_list_fails(tmp_path):
    listing, part, top = release(tmp_path)
    code, lines, output = gate(listing, ("trf_part.gds", part), ("trf_pad.gds", top))
    assert code == 1, output
    assert f"FAIL: trf_pad.gds is not in {listing}" in lines


def test_unreadable_list_fails(tmp_path):
    listing, part, top = release(tmp_path)
    code, lines, output = gate(tmp_path / "absent.sha256", ("trf_part.gds", part))
    assert code == 1, output
    assert lines[-1].startswith("FAIL: cannot read checksum list")

    listing.write_text(listing.read_text() + "not a checksum line\n")
    code, lines, output = gate(listing, ("trf_part.gds", part))
    assert code == 1, output
    assert lines[-1].startswith("FAIL: cannot read line 5")
