import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "eco" / "same_abstract.py"

# Pins written back to back, as the abstract writer does, then the obstructions.
PINS = """  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER Metal4 ;
        RECT  0 0 1 1 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    PORT
      LAYER Metal4 ;
        RECT  {b} ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 8 10 9 ;
    END
  END VDD
"""


def lef(path, b="2 0 3 1", supply_direction=True):
    pins = PINS.format(b=b)
    if not supply_direction:
        pins = pins.replace("    DIRECTION INOUT ;\n", "")
    path.write_text("VERSION 5.8 ;\nMACRO blk\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\n" + pins
                    + "  OBS\n    LAYER Metal1 ;\n      RECT  0 0 10 10 ;\n  END\nEND blk\n")
    return path


def compare(first, second):
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_abstract_passes_with_every_pin(tmp_path):
    code, out = compare(lef(tmp_path / "a.lef"), lef(tmp_path / "b.lef", supply_direction=False))
    assert code == 0 and "same 3 pins" in out


def test_moved_pin_after_another_fails(tmp_path):
    code, out = compare(lef(tmp_path / "a.lef"), lef(tmp_path / "b.lef", b="2 0 3 2"))
    assert code == 1 and "pin b differs" in out
