import re
from pathlib import Path

# Cells without logic, left out of cell area.
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Routing layers with their default width, vias with their layers, and masters with size, class and pins."""
    lef = {"widths": {}, "vias": {}, "masters": {}}
    for path in paths:
        text = Path(path).read_text()
        block, kind, body = None, None, []
        for line in text.splitlines():
            words = line.split()
            if block is None:
                if len(words) >= 2 and words[0].upper() in ("LAYER", "VIA") and not line.rstrip().endswith(";"):
                    block, kind, body = words[1], words[0].upper(), []
                continue
            if words[:2] == ["END", block]:
                body = "\n".join(body)
                if kind == "VIA":
                    lef["vias"][block] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M | re.I)
                elif re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M | re.I):
                    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M | re.I)
                    if width:
                        lef["widths"][block] = float(width.group(1))
                block = None
            else:
                body.append(line)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body, re.S))
            lef["masters"][name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                    "class": kind.group(1) if kind else "CORE", "pins": pins}
    return lef


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def read_def(path, wires=False, lef_vias=None):
    """Components, pins and nets of a DEF; with wires, each net's routed segments as (layer, rule, taper, length in um)."""
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = {"unit": unit, "components": {}, "pins": {}, "nets": {}, "rules": {}, "vias": {}}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M):
        design["components"][unescape(name)] = master
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if name:
            direction = re.search(r"DIRECTION\s+(\w+)", entry)
            design["pins"][unescape(name.group(1))] = direction.group(1) if direction else None
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NONDEFAULTRULES"), re.M | re.S):
        design["rules"][name] = {layer: float(width) / unit for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        design["vias"][name] = list(layers.groups()) if layers else re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body)
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        start = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
        connect, routing = (entry[:start.start()], entry[start.start():]) if start else (entry, "")
        ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connect) if not inst.lstrip("-").isdigit()]
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", entry)
        net = {"ends": ends, "use": use.group(1) if use else None, "rule": rule.group(1) if rule else None, "wires": []}
        if wires and routing:
            net["wires"] = segments(routing, unit, design["vias"], lef_vias)
        design["nets"][unescape(head.group(1))] = net
    return design


def segments(routing, unit, def_vias, lef_vias=None):
    """Routed wire pieces of one net: (layer, taper rule or None, tapered, length in um)."""
    pieces = []
    routing = re.sub(r"\+\s+(?:SHAPE|SOURCE|WEIGHT|PROPERTY|USE|NONDEFAULTRULE)\s+\S+", " ", routing)
    for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", routing):
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer, rest = tokens[0], tokens[1:]
        taper, tapered = None, False
        point = None
        index = 0
        while index < len(rest):
            token = rest[index]
            index += 1
            if token == "TAPER":
                tapered = True
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                if token == "TAPERRULE":
                    taper = rest[index]
                index += 1
            elif token == "RECT":
                index += 1
            elif token == "VIRTUAL":
                point = None
            elif token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" and point else float(values[0])
                y = point[1] if values[1] == "*" and point else float(values[1])
                if point is not None:
                    pieces.append((layer, taper, tapered, (abs(x - point[0]) + abs(y - point[1])) / unit))
                point = (x, y)
            elif token != "+":
                layers = def_vias.get(token) or (lef_vias or {}).get(token) or []
                layers = [name for name in layers if name != layer and not name.lower().startswith(("via", "topvia", "cont"))]
                if layers:
                    layer = layers[-1] if len(layers) == 1 else layers[0]
    return pieces
