#!/usr/bin/env python3
"""Partition budget table of one mode

    handoff_budgets.py MODE TABLE SDC TOP_SDC FLAT_TSV MINIMUM_TSV OUT

Joins the committed first and second budgets and the minimum budgets (TABLE) with the flat timing figures at ss
(FLAT_TSV) and at ff (MINIMUM_TSV), both written by scripts/flat_timing.tcl, and checks them:
- each port of a group must carry the group's second budget and its minimum in the partition's constraints that
  the hand-off set holds for the mode (SDC, written by scripts/handoff_sdc.tcl);
- every group must cover its flat timing figure;
- the top must honour every minimum: the group's figure at ff, the largest minimum that the top honours with the
  partition clocked at the top registers' mean, must exceed the minimum by at least the 0.3 ns by which the
  specification lets a partition's registers arrive away from that mean;
- a pass-through group must cover the top port's budget (TOP_SDC, the top's constraints for the mode) plus the
  worst delay between the two pins plus at least 1 ns, rounded up to the half nanosecond, and only the groups that
  flat timing finds wired to a top pin may be marked pass-through.
A missing group, port, figure or file, and an unparsed line, fail.
"""

import fnmatch
import math
import re
import sys

MARGIN = 1.0
CLOCK_OFFSET = 0.3


def fail(message):
    print(f"handoff_budgets: FAIL {message}")
    sys.exit(1)


def read_rows(path, columns):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: {len(fields)} fields, not {columns}")
        rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")


def read_sdc_delays(path):
    """{(port, kind, side): delay} for set_input_delay and set_output_delay lines."""
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay (-?[\d.]+) .*-(min|max) .*\[get_ports \{([^}]+)\}\]$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        kind, value, side, port = match.groups()
        delays[(port, kind, side)] = float(value)
    if not delays:
        fail(f"{path}: no port delays")
    return delays


def round_up_half(value):
    return math.ceil(value * 2.0 - 1e-9) / 2.0


def main(argv):
    if len(argv) != 8:
        print(__doc__)
        sys.exit(2)
    mode, table, sdc, top_sdc, flat, minimum_flat, out = argv[1:]
    budgets = [row for row in read_rows(table, 13) if row[0] == mode]
    if not budgets:
        fail(f"{table} has no rows for mode {mode}")
    delays = read_sdc_delays(sdc)
    top_delays = read_sdc_delays(top_sdc)
    ports = sorted({port for port, _, _ in delays})
    measured = {(row[0], row[1]): row for row in read_rows(flat, 7)}
    earliest = {(row[0], row[1]): row for row in read_rows(minimum_flat, 4)}

    lines = ["# mode\tgroup\tdirection\tports\tfirst budget (ns)\tsecond budget (ns)\tset by\tfirst run worst (ns)"
             "\tfirst run pin\tflat timing worst (ns)\tflat timing pin\tmargin to second budget (ns)"
             "\ttop pin\ttop budget (ns)\tdelay between the pins (ns)\tpass-through rule (ns)"
             "\tminimum budget (ns)\tminimum set by\tfigure at ff (ns)\tfigure pin\tmargin beyond the clock offset (ns)\n"]
    problems = []
    for (mode_name, group, direction, patterns, first, second, passing, set_by, first_worst, first_pin, minimum_text,
         minimum_set_by, minimum_figure) in budgets:
        where = f"{mode} {group} {direction}"
        kind = "input" if direction == "input" else "output"
        budget = number(second, where)
        minimum = number(minimum_text, where)
        if passing not in ("yes", "no"):
            fail(f"{where}: pass-through column reads {passing!r}, not yes or no")
        matched = [port for port in ports if any(fnmatch.fnmatchcase(port, p.replace("*", "[*"))
                                                 or fnmatch.fnmatchcase(port, p) for p in patterns.split())]
        if not matched:
            fail(f"{where}: no port of {patterns} in {sdc}")
        for port in matched:
            for side, want in (("max", budget), ("min", minimum)):
                have = delays.get((port, kind, side))
                if have is None:
                    fail(f"{mode} {group}: {port} has no {kind} {side} delay in {sdc}")
                if abs(have - want) > 1e-6:
                    fail(f"{mode} {group}: {port} has {kind} {side} delay {have} in {sdc}, the table says {want}")

        # Coverage of the flat timing figure
        figure = measured.get((group, direction))
        if figure is None:
            fail(f"{flat} has no figure for {group} {direction}")
        worst = number(figure[2], f"{flat} {group} {direction}")
        margin = budget - worst
        if margin < 0:
            problems.append(f"{where}: flat timing {worst:.3f} ns at {figure[3]} exceeds the budget {budget} ns "
                            f"by {-margin:.3f} ns")

        # Pass-through rule
        top_pin, top_budget, delay, rule = "-", "-", "-", "-"
        wired = figure[4] != "-"
        if passing == "yes" and not wired:
            problems.append(f"{where}: marked pass-through, but flat timing found no top pin wired to it")
        if passing == "no" and wired:
            problems.append(f"{where}: flat timing found {figure[6]} wired to top pin {figure[5]}, "
                            f"but the group is not marked pass-through")
        if passing == "yes" and wired:
            delay_value = number(figure[4], f"{flat} {group} {direction}")
            top_pin = figure[5]
            top_value = top_delays.get((top_pin, kind, "max"))
            if top_value is None:
                fail(f"{where}: top pin {top_pin} has no {kind} max delay in {top_sdc}")
            rule_value = round_up_half(top_value + delay_value + MARGIN)
            if budget < rule_value - 1e-9:
                problems.append(f"{where}: budget {budget} ns is below the pass-through rule, {top_value:.3f} ns at "
                                f"{top_pin} + {delay_value:.3f} ns + {MARGIN} ns rounded up = {rule_value} ns")
            top_budget, delay, rule = f"{top_value:.3f}", f"{delay_value:.3f}", f"{rule_value:.1f}"

        # Minimum honoured by the top
        early = earliest.get((group, direction))
        if early is None:
            fail(f"{minimum_flat} has no figure for {group} {direction}")
        early_value = number(early[2], f"{minimum_flat} {group} {direction}")
        spare = early_value - CLOCK_OFFSET - minimum
        if spare < -1e-9:
            problems.append(f"{where}: minimum {minimum} ns is not honoured, the top delivers {early_value:.3f} ns at "
                            f"{early[3]} at ff, which leaves {early_value - minimum:.3f} ns of the {CLOCK_OFFSET} ns "
                            f"clock offset")

        lines.append("\t".join([mode_name, group, direction, patterns, first, second, set_by, first_worst, first_pin,
                                f"{worst:.3f}", figure[3], f"{margin:.3f}", top_pin, top_budget, delay, rule,
                                minimum_text, minimum_set_by, f"{early_value:.3f}", early[3], f"{spare:.3f}"]) + "\n")
        rule_text = f", pass-through rule {rule} ns from {top_pin}" if rule != "-" else ""
        print(f"handoff_budgets: {mode} {group} {direction}: second {second} ns, flat timing {worst:.3f} ns "
              f"at {figure[3]}{rule_text}; minimum {minimum_text} ns, {early_value:.3f} ns at ff at {early[3]}, "
              f"{len(matched)} ports in {sdc}")

    open(out, "w").writelines(lines)
    print(f"handoff_budgets: wrote {out}")
    if problems:
        for problem in problems:
            print(f"handoff_budgets: FAIL {problem}")
        sys.exit(1)
    print(f"handoff_budgets: {mode}: every group covers its flat timing figure and the pass-through rule, and the top "
          f"honours every minimum")


if __name__ == "__main__":
    main(sys.argv)
