#!/usr/bin/env python3
"""Bad copies of a Liberty view for the view check."""

import re
import sys


def constraint_block(text, pin, check):
    start = text.index(f'pin("{pin}")')
    timing = text.index(f"timing_type : {check};", start)
    return timing


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("moved_setup", "renamed_port", "unparsed_line"):
        sys.exit("usage: bad_view.py moved_setup|renamed_port|unparsed_line VIEW OUT")
    case, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Move the rising setup of cfg_req by 0.3 ns
    if case == "moved_setup":
        position = constraint_block(text, "cfg_req", "setup_rising")
        match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, position)
        old = float(match.group(1))
        new = f"{old + 0.3:.5f}"
        text = text[:match.start(1)] + new + text[match.end(1):]
        print(f"bad_view: setup cfg_req rise moved from {old:.5f} to {new} ns")

    # Rename shot_gate
    elif case == "renamed_port":
        if text.count('pin("shot_gate")') != 1:
            sys.exit("bad_view: no single pin shot_gate in the view")
        text = text.replace('pin("shot_gate")', 'pin("shot_gate_n")')
        print("bad_view: pin shot_gate renamed shot_gate_n")

    # Break one statement
    else:
        position = text.index('pin("cfg_write")')
        text = text[:position] + "pin cfg_write {\n" + text[position + len('pin("cfg_write") {'):]
        print("bad_view: pin cfg_write written without parentheses")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
