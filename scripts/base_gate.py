#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"([0-9a-f]{64}) [ *](\S.*)")


def read_list(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        return None, f"cannot read checksum list {path}: {error}"
    sums = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.fullmatch(line.rstrip())
        if not match:
            return None, f"cannot read line {number} of {path}: '{line}'"
        if sums.setdefault(match[2], match[1]) != match[1]:
            return None, f"{match[2]} has two checksums in {path}"
    if not sums:
        return None, f"no checksums in {path}"
    return sums, None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Stops an ECO stage unless the rebuilt base GDS files match the release checksums.")
    parser.add_argument("--list", required=True, help="release checksum list (sha256sum format)")
    parser.add_argument("--file", action="append", required=True, help="NAME=PATH, NAME as written in the list")
    args = parser.parse_args()

    sums, error = read_list(args.list)
    if error:
        print(f"FAIL: {error}")
        return 1

    failures = 0
    for item in args.file:
        name, _, path = item.partition("=")
        if not name or not path:
            print(f"FAIL: cannot read --file {item}, expected NAME=PATH")
            failures += 1
            continue
        expected = sums.get(name)
        if expected is None:
            print(f"FAIL: {name} is not in {args.list}")
            failures += 1
            continue
        try:
            found = sha256(path)
        except OSError as error:
            print(f"FAIL: {name} expected {expected}, found no readable file {path} ({error.strerror})")
            failures += 1
            continue
        if found != expected:
            print(f"FAIL: {name} expected {expected}, found {found} ({path})")
            failures += 1
        else:
            print(f"ok {name} {found} ({path})")

    if failures:
        print(f"FAIL: {failures} of {len(args.file)} base files do not match the release list")
        return 1
    print(f"PASS: {len(args.file)} base files match {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
