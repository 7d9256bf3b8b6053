#!/usr/bin/env python3
# Slow event wires
#
# Copies a partition SPEF with every resistance on the nets of the event_data output ports multiplied by
# a million, so that each partition's event path to its FIFO misses setup in flat timing. Reads plain and
# name-mapped SPEF.
#
# Usage: slow_event_spef.py IN.spef OUT.spef
import re
import sys

FACTOR = 1.0e6


def main():
    if len(sys.argv) != 3:
        sys.exit("slow_event_spef: usage: slow_event_spef.py IN.spef OUT.spef")
    source, target = sys.argv[1:]
    names = {}
    in_map = False
    net = None
    section = None
    nets = 0
    changed = 0
    with open(source) as spef_in, open(target, "w") as spef_out:
        for line in spef_in:
            text = line.rstrip("\n")
            # Read the name map
            if text.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and text.startswith("*") and not re.match(r"^\*\d+\s", text):
                in_map = False
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", text)
                if match:
                    names[match.group(1)] = match.group(2)
            # Follow the nets and their sections
            match = re.match(r"^\*D_NET\s+(\S+)", text)
            if match:
                name = names.get(match.group(1), match.group(1))
                net = name if re.fullmatch(r"event_data\\?\[\d+\\?\]", name) else None
                nets += net is not None
                section = None
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*") and section == "res":
                section = None
            elif net and section == "res":
                fields = text.split()
                if len(fields) == 4:
                    fields[3] = "%g" % (float(fields[3]) * FACTOR)
                    line = " ".join(fields) + "\n"
                    changed += 1
            spef_out.write(line)
    print("slow_event_spef: %d event_data nets, %d resistances multiplied by %g" % (nets, changed, FACTOR))
    if nets != 32 or changed == 0:
        sys.exit("slow_event_spef: expected the 32 event_data nets with resistances")


if __name__ == "__main__":
    main()
