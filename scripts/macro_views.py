#!/usr/bin/env python3
# SRAM run-time views

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNER = "TT_1p8V_25C"
ANTENNA_GATE_AREA = "0.06"


def fail(message):
    sys.exit(f"macro_views: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing source view {path}")
    return path.read_text()


# Add a gate area to every input pin
def add_antenna(lef):
    # Refuse a view that states gate areas already, rather than override the kit's values
    if "ANTENNAGATEAREA" in lef:
        fail("the LEF already has gate areas")

    lines = []
    for line in lef.splitlines(keepends=True):
        lines.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
    count = len(lines) - len(lef.splitlines())
    if count == 0:
        fail("no input pin found in the LEF")
    return "".join(lines), count


# Drop the pin slew limit that no cell meets
def drop_slew_limit(liberty):
    edited, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", liberty, flags=re.M)
    if count == 0:
        fail("no 0.04 ns max_transition found in the Liberty")
    if re.search(r"^\s*max_transition\s*:\s*0\.04\b", edited, re.M):
        fail("a 0.04 ns max_transition is left in the Liberty")
    return edited, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--out", default="build/views")
    args = parser.parse_args()
    if not args.pdk_root:
        fail("PDK_ROOT is not set")

    source = Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the LEF copy
    lef, pins = add_antenna(read(source / "lef" / f"{MACRO}.lef"))
    (out / f"{MACRO}.lef").write_text(lef)

    # Write the Liberty copy
    name = f"{MACRO}_{CORNER}.lib"
    liberty, limits = drop_slew_limit(read(source / "lib" / name))
    (out / name).write_text(liberty)

    print(f"macro_views: {pins} input pins with a gate area, {limits} slew limits dropped, in {out}")


if __name__ == "__main__":
    main()
