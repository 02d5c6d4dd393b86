#!/usr/bin/env python3
"""The pin table generator must pass a small good layout and fail each bad one for its own reason."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).with_name("pin_table.py")

GOOD_PINS = [
    "- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
    "  + PORT + LAYER M9 ( -800 -4000 ) ( 800 4000 ) + FIXED ( 5000 5000 ) N",
    "  + PORT + LAYER M9 ( -800 -4000 ) ( 800 4000 ) + FIXED ( 26600 5000 ) N ;",
    "- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND",
    "  + PORT + LAYER M9 ( -800 -4000 ) ( 800 4000 ) + FIXED ( 3000 5000 ) N ;",
    "- clk + NET clk + DIRECTION INPUT + USE SIGNAL",
    "  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 15000 42 ) N ;",
    "- data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL",
    "  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 4000 ) N ;",
    "- data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL",
    "  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 4200 ) N ;",
    "- result + NET result + DIRECTION OUTPUT + USE SIGNAL",
    "  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 29958 5000 ) N ;",
]

GOOD_LEF = """VERSION 5.8 ;
MACRO small
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.988 0 15.012 0.084 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 3.988 0.084 4.012 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 4.188 0.084 4.212 ;
    END
  END data[1]
  PIN result
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 29.916 4.988 30 5.012 ;
    END
  END result
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.2 1 5.8 9 ;
        RECT 25.8 1 27.4 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 2.2 1 3.8 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.1 0.1 29.9 9.9 ;
  END
END small
END LIBRARY
"""

DOCUMENT = "Pins\n====\n\n.. pin table start\n\nstale\n\n.. pin table end\n"


def make_def(pins, declared=None):
    count = declared if declared is not None else sum(1 for line in pins if line.startswith("- "))
    return "\n".join(["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 30000 10000 ) ;", f"PINS {count} ;"] + pins +
                     ["END PINS", "END DESIGN", ""])


def run(folder, name, arguments):
    result = subprocess.run([sys.executable, str(SCRIPT)] + arguments, cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    folder = Path(tempfile.mkdtemp(prefix="pin_table_selftest_"))
    (folder / "good.def").write_text(make_def(GOOD_PINS))
    (folder / "good.lef").write_text(GOOD_LEF)
    (folder / "doc.rst").write_text(DOCUMENT)

    off_edge = [line.replace("PLACED ( 29958 5000 )", "PLACED ( 20000 5000 )") for line in GOOD_PINS]
    (folder / "off_edge.def").write_text(make_def(off_edge))
    unplaced = [line.replace(" + PLACED ( 42 4200 ) N", "") for line in GOOD_PINS]
    (folder / "unplaced.def").write_text(make_def(unplaced))
    (folder / "count.def").write_text(make_def(GOOD_PINS, declared=7))
    unknown = [line.replace("+ USE SIGNAL", "+ USE SIGNAL + SHAPE ABUTMENT", 1) for line in GOOD_PINS]
    (folder / "unknown.def").write_text(make_def(unknown))
    moved = [line.replace("PLACED ( 42 4200 )", "PLACED ( 42 4400 )") for line in GOOD_PINS]
    (folder / "moved.def").write_text(make_def(moved))
    (folder / "moved.lef").write_text(GOOD_LEF.replace("RECT 0 4.188 0.084 4.212", "RECT 0 5.188 0.084 5.212"))

    cases = [
        ("good DEF and LEF", ["--def", "good.def", "--lef", "good.lef", "--write", "doc.rst"], 0,
         "wrote the pin table"),
        ("the written table", ["--def", "good.def", "--lef", "good.lef", "--check", "doc.rst"], 0, "up to date"),
        ("pin off the edge", ["--def", "off_edge.def"], 1, "does not touch exactly one edge"),
        ("pin not placed", ["--def", "unplaced.def"], 1, "a port is not placed"),
        ("pin count", ["--def", "count.def"], 1, "PINS declares 7 pins"),
        ("unknown key", ["--def", "unknown.def"], 1, "unparsed key 'SHAPE'"),
        ("LEF against DEF", ["--def", "good.def", "--lef", "moved.lef"], 1, "MISMATCH pin data[1]"),
        ("stale table", ["--def", "moved.def", "--check", "doc.rst"], 1, "is not the one this input gives"),
        ("missing input", ["--def", "absent.def"], 1, "FAIL pin_table"),
    ]
    failures = 0
    for name, arguments, status, expected in cases:
        code, output = run(folder, name, arguments)
        if code == status and expected in output:
            print(f"ok    {name}: exit {code}")
        else:
            failures += 1
            print(f"WRONG {name}: exit {code}, expected {status} with '{expected}'\n{output}")

    table = (folder / "doc.rst").read_text()
    if "``data[1:0]``" not in table or "stale" in table:
        failures += 1
        print("WRONG the written table lacks data[1:0] or kept the old text")
    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
