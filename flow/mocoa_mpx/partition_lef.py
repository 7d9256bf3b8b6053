#!/usr/bin/env python3
# Partition run-time LEF

import sys
from pathlib import Path

ANTENNA_GATE_AREA = "0.06"
CLOCK_PIN = "clk_core"


def fail(message):
    sys.exit(f"partition_lef: {message}")


# Give each input pin a gate area and the clock pin its use
def edit(lef):
    lines = []
    pin = None
    direction = None
    gate_areas = 0
    clock_marked = False
    for line in lef.splitlines(keepends=True):
        words = line.split()
        indent = line[: len(line) - len(line.lstrip())]
        if words[:1] == ["PIN"]:
            pin, direction, has_area = words[1], None, False
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif pin and words[:1] == ["ANTENNAGATEAREA"]:
            # Keep a gate area that the view already states
            has_area = True
        elif pin == CLOCK_PIN and words[:2] == ["USE", "SIGNAL"]:
            line = f"{indent}USE CLOCK ;\n"
            clock_marked = True
        elif pin and words[:1] == ["PORT"] and direction == "INPUT" and not has_area:
            lines.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            gate_areas += 1
            has_area = True
        lines.append(line)
    if gate_areas == 0 and "ANTENNAGATEAREA" not in lef:
        fail("no input pin found in the LEF")
    return "".join(lines), gate_areas, clock_marked


def main():
    if len(sys.argv) != 3:
        fail("usage: partition_lef.py SOURCE.lef OUT.lef")
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    if not source.is_file():
        fail(f"missing {source}")
    lef, gate_areas, clock_marked = edit(source.read_text())
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(lef)
    clock = "marked USE CLOCK" if clock_marked else "left as it was"
    print(f"partition_lef: {gate_areas} input pins given a gate area of {ANTENNA_GATE_AREA}, {CLOCK_PIN} {clock}, in {out}")


if __name__ == "__main__":
    main()
