#!/usr/bin/env python3
"""Writes the sign-off report stand-ins for the shared IR-drop check: two levels within their shares, one
level over its share, and one report without the ir check."""
import json
from pathlib import Path


def report(top, drops, with_ir=True):
    checks = {"lock": {"status": "pass", "seconds": 0.0, "items": [], "figures": {}, "notes": []}}
    if with_ir:
        items = [{"name": f"drop/{net}", "status": "pass" if value <= 1.0 else "fail",
                  "text": f"{value:.5g} % (at most 1), {value * 12:.3g} mV at u_cell (10, 20)"} for net, value in drops.items()]
        checks["ir"] = {"status": "pass" if all(v <= 1.0 for v in drops.values()) else "fail", "seconds": 1.0,
                        "items": items, "notes": [],
                        "figures": {"ir_drop_pct": {"value": max(drops.values()), "recorded": False, "scale": None}}}
    return {"generated_by": "tests/cases/ir_reports.py", "name": top, "top": top, "figures": {}, "checks": checks}


CASES = {
    "ir_part.json": report("trf_part", {"VDD": 0.61, "VSS": 0.55}),
    "ir_top.json": report("trf_top", {"VDD": 0.82, "VSS": 0.70}),
    "ir_top_over.json": report("trf_top", {"VDD": 1.12, "VSS": 0.70}),
    "ir_top_unrun.json": report("trf_top", {}, with_ir=False),
}

if __name__ == "__main__":
    folder = Path(__file__).resolve().parent
    for name, body in CASES.items():
        (folder / name).write_text(json.dumps(body, indent=1) + "\n")
