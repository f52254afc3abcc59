"""Fails unless two LEF abstracts of a block give the same pins and obstructions, in any order."""
import re
import sys


def blocks(path):
    text = open(path).read()
    macro = text[text.index("\nMACRO "):]
    pins = {}
    # The newline after each END is left to the next PIN, so that pins written back to back all match.
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", macro, re.S):
        lines = [line.strip() for line in match.group(2).split("\n")]
        # A supply pin read back from DEF carries its direction, which the database left unset.
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            lines = [line for line in lines if line != "DIRECTION INOUT ;"]
        pins[match.group(1)] = lines
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", macro, re.S)
    outline = re.search(r"\n  SIZE .*?;", macro)
    if obstruction is None or outline is None or not pins:
        sys.exit(f"FAIL: {path} has no pins, obstructions or size")
    return pins, obstruction.group(1), outline.group(0)


def main():
    first, second = sys.argv[1:3]
    a, b = blocks(first), blocks(second)
    failures = []
    if a[2] != b[2]:
        failures.append("size differs")
    if a[1] != b[1]:
        failures.append("obstructions differ")
    for name in sorted(set(a[0]) | set(b[0])):
        if a[0].get(name) != b[0].get(name):
            failures.append(f"pin {name} differs")
    if failures:
        print(f"FAIL: {first} against {second}: {', '.join(failures[:10])}")
        sys.exit(1)
    print(f"PASS: {first} gives the same {len(a[0])} pins, obstructions and size as {second}")


if __name__ == "__main__":
    main()
