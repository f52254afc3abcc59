import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_VERILOG = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"


def cell_models():
    return [CELL_VERILOG / "sg13g2_udp.v", CELL_VERILOG / "sg13g2_stdcell.v"]


def module_ports(paths, name):
    """Ports of a module, as (name, direction, width or None), from RTL with ANSI ports or from a netlist."""
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        body = re.search(rf"^\s*module\s+{re.escape(name)}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if body:
            break
    else:
        raise SystemExit(f"no module {name} in {', '.join(map(str, paths))}")
    ports = []
    for line in body.group(1).splitlines():
        line = line.split("//")[0]
        found = re.match(r"\s*(input|output|inout)\b(.*)", line)
        if not found:
            continue
        rest = found.group(2)
        width = None
        bits = re.search(r"\[(\d+):(\d+)\]", rest)
        if bits:
            width = abs(int(bits.group(1)) - int(bits.group(2))) + 1
        elif "[" not in rest:
            width = 1
        names = re.sub(r"\[[^\]]*\]", " ", rest)
        names = re.sub(r"\b(wire|logic|reg|signed|unsigned)\b", " ", names)
        for port in re.findall(r"\b([A-Za-z_]\w*)\b", names):
            ports.append((port, found.group(1), width))
    return ports


def sram_models(netlists):
    """The kit's SRAM models that a set of sources instantiates, behavioural core first."""
    used = set()
    for path in netlists:
        used.update(re.findall(r"\b(RM_IHPSG13_\w+_bist)\b", Path(path).read_text()))
    if not used:
        return []
    return [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", *(SRAM_MODELS / f"{name}.v" for name in sorted(used))]


def write_file_list(path, files):
    Path(path).write_text("-DFUNCTIONAL\n" + "".join(f"{Path(f).resolve()}\n" for f in files))
