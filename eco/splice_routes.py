"""Puts the routes of the ECO's changed nets from the router's scratch layout into the patched DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) ")


def net_entries(text):
    """Entries of the NETS section by net name, each as its lines."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    name = None
    for line in text[start:end].split("\n")[2:]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            entries[name] = [line]
        elif name is not None:
            entries[name].append(line)
    return entries, start, end


def pins(entry):
    head = " ".join(entry).split(" + ")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def layers(entry):
    return set(re.findall(r"(?:ROUTED|NEW) (\w+)", "\n".join(entry)))


def markers_on(report, names):
    """Router markers of the scratch layout that name a changed net; every other marker lies between held
    wiring and pins, which the router cannot move."""
    found, marker = [], None
    for number, line in enumerate(open(report).read().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            marker = [text.split(":", 1)[1].strip(), []]
        elif text.startswith("srcs:") and marker is not None:
            marker[1] = [token[4:].replace("\\", "") for token in text.split()[1:] if token.startswith("net:")]
        elif text.startswith("bbox =") and marker is not None:
            hit = sorted(set(marker[1]) & names)
            if hit:
                found.append(f"{marker[0]} on {' '.join(hit)} at {text[len('bbox = '):]}")
            marker = None
        else:
            raise ValueError(f"{report}:{number}: cannot read '{text}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the router's scratch DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--layers", nargs="+", required=True, help="the ECO's metal layers")
    parser.add_argument("--drc", required=True, help="the router's marker report of the scratch layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = open(args.nets).read().split()
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    patched_entries, start, end = net_entries(patched)
    routed_entries, _, _ = net_entries(routed)

    failures = []
    for name in names:
        key = next((k for k in patched_entries if k.replace("\\", "") == name), None)
        if key is None or key not in routed_entries:
            failures.append(f"{name}: missing from the patched or the routed DEF")
            continue
        old, new = patched_entries[key], routed_entries[key]
        if any("ROUTED" in line for line in old):
            failures.append(f"{name}: still routed in the patched DEF")
        if len(pins(new)) > 1 and not any("ROUTED" in line for line in new):
            failures.append(f"{name}: not routed by the router")
        if pins(old) != pins(new):
            failures.append(f"{name}: pins differ between the patched and the routed DEF")
        outside = layers(new) - set(args.layers)
        if outside:
            failures.append(f"{name}: routed on {' '.join(sorted(outside))}, outside the ECO's layers")
        patched_entries[key] = new
    try:
        failures += [f"router marker {marker}" for marker in markers_on(args.drc, set(names))]
    except (OSError, ValueError) as error:
        failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)

    head = patched[:start].split("\n")
    section = patched[start:end].split("\n")[:2]
    body = [line for entry in patched_entries.values() for line in entry]
    with open(args.out, "w") as out:
        out.write("\n".join(head + section[1:] + body) + patched[end:])
    print(f"splice: {len(names)} nets routed on {' '.join(args.layers)} put into {args.out}")


if __name__ == "__main__":
    main()
