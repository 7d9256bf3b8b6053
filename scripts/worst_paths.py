#!/usr/bin/env python3
# Worst paths of both levels

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECKOUT = Path(__file__).resolve().parent.parent
LEVELS = ("mpx_macropixel", "mocoa_mpx")
CHECKS = (("setup", "max", "ss_100C_1v60", "ss"), ("hold", "min", "ff_n40C_1v95", "ff"))
REPEATER_CELL = re.compile(r"__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*|dlybuf\w*)_\d+$")
REPAIR_PREFIXES = ("rebuffer", "split", "hold", "buffer", "max_length", "place", "wire", "repeat", "input", "output")
NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+){{2,4}}{NUMBER})\s+([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
LABEL_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?([A-Za-z].*?)\s*$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)\s*$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
RETIME_TIMEOUT = 900


def fail(message):
    print(f"worst_paths: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"worst_paths: {message}", file=sys.stderr, flush=True)


def shown(path):
    try:
        return str(Path(path).resolve().relative_to(CHECKOUT))
    except ValueError:
        return str(path)


# Report parsing

class Line:
    def __init__(self, kind, number, text, values, edge=None, pin=None, cell=None):
        self.kind = kind
        self.number = number
        self.text = text
        self.values = values
        self.edge = edge
        self.pin = pin
        self.cell = cell

    def get(self, field):
        return self.values.get(field)

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if "/" in self.pin else self.pin

    @property
    def is_port(self):
        return self.cell in ("in", "out")

    @property
    def is_output(self):
        return "cap" in self.values


class TimingPath:
    def __init__(self, source, number):
        self.source = source
        self.first_line = number
        self.start = self.start_kind = self.end = self.end_kind = self.group = self.path_type = None
        self.columns = None
        self.launch_lines = []
        self.capture_lines = []
        self.arrival = self.required = self.slack = None


def parse_line(text, number, columns, source):
    if not text.strip() or re.fullmatch(r"-+", text.strip()):
        return None
    match = PIN_LINE.match(text)
    if match:
        numbers = [float(token) for token in match.group(1).split()]
        fields = [column for column in columns if column != "description"]
        if len(numbers) not in (3, len(fields)):
            fail(f"{shown(source)}:{number}: {len(numbers)} figures on a pin line, expected 3 or {len(fields)}: {text.strip()}")
        values = dict(zip(fields[-len(numbers):], numbers))
        if "fanout" in values:
            values["fanout"] = int(values["fanout"])
        return Line("pin", number, text, values, match.group(2), match.group(3), match.group(4))
    match = TOTAL_LINE.match(text)
    if match:
        return Line("total", number, text, {"time": float(match.group(1))}, pin=match.group(2))
    match = SLACK_LINE.match(text)
    if match:
        return Line("slack", number, text, {"time": float(match.group(1))}, pin=match.group(2))
    match = LABEL_LINE.match(text)
    if match:
        return Line("label", number, text, {"delay": float(match.group(1)), "time": float(match.group(2))},
                    pin=match.group(3))
    fail(f"{shown(source)}:{number}: cannot parse line: {text.strip()}")


def read_paths(source):
    source = Path(source)
    if not source.is_file():
        fail(f"missing report {shown(source)}")
    lines = source.read_text().splitlines()
    paths = []
    path = None
    state = None
    waiting = None
    for number, text in enumerate(lines, 1):
        stripped = text.strip()

        # Read the path header
        if stripped.startswith("Startpoint:"):
            if path is not None and path.slack is None:
                fail(f"{shown(source)}:{path.first_line}: path ends before its slack line")
            path = TimingPath(source, number)
            paths.append(path)
            state = "header"
            words = stripped.split(None, 1)[1]
            path.start, _, rest = words.partition(" ")
            path.start_kind = rest.strip("() ") or None
            waiting = "start" if path.start_kind is None else None
            continue
        if path is None:
            if stripped:
                fail(f"{shown(source)}:{number}: text before the first path: {stripped}")
            continue
        if state == "header":
            if waiting and stripped.startswith("(") and stripped.endswith(")"):
                setattr(path, f"{waiting}_kind", stripped.strip("()"))
                waiting = None
            elif stripped.startswith("Endpoint:"):
                words = stripped.split(None, 1)[1]
                path.end, _, rest = words.partition(" ")
                path.end_kind = rest.strip("() ") or None
                waiting = "end" if path.end_kind is None else None
            elif stripped.startswith("Path Group:"):
                path.group = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("Path Type:"):
                path.path_type = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("Fanout") or stripped.startswith("Cap"):
                path.columns = [word.lower() for word in stripped.split()]
                for column in ("slew", "cap", "delay", "time", "description"):
                    if column not in path.columns:
                        fail(f"{shown(source)}:{number}: report has no {column} column")
                state = "launch"
            elif stripped:
                fail(f"{shown(source)}:{number}: unexpected header line: {stripped}")
            continue

        # Read the launch side up to the arrival, then the capture side up to the slack
        line = parse_line(text, number, path.columns, source)
        if line is None:
            continue
        if state == "launch":
            if line.kind == "total":
                if line.pin != "data arrival time":
                    fail(f"{shown(source)}:{number}: required time before the arrival")
                path.arrival = line.get("time")
                state = "capture"
            elif line.kind == "slack":
                fail(f"{shown(source)}:{number}: slack before the arrival")
            else:
                path.launch_lines.append(line)
        elif state == "capture":
            if line.kind == "total" and line.pin == "data required time":
                path.required = line.get("time")
                state = "summary"
            elif line.kind in ("pin", "label"):
                path.capture_lines.append(line)
            else:
                fail(f"{shown(source)}:{number}: unexpected line on the capture side: {stripped}")
        elif state == "summary":
            if line.kind == "slack":
                path.slack = line.get("time")
                state = "done"
            elif line.kind != "total":
                fail(f"{shown(source)}:{number}: unexpected line before the slack: {stripped}")
        elif state == "done":
            fail(f"{shown(source)}:{number}: text after the slack: {stripped}")

    if not paths:
        fail(f"{shown(source)} holds no path")
    for path in paths:
        missing = [name for name in ("end", "group", "path_type", "columns", "arrival", "required", "slack")
                   if getattr(path, name) is None]
        if missing:
            fail(f"{shown(source)}:{path.first_line}: path from {path.start} is cut short, no {', '.join(missing)}"
                 " (truncated report?)")
    return paths


# Path segments

class Segments:
    def __init__(self, path):
        self.path = path
        lines = path.launch_lines
        source = shown(path.source)

        # Split the launch side where the data starts
        launch_edge = next((line for line in lines if line.kind == "label" and line.pin.startswith("clock ")
                            and line.pin.endswith("edge)")), None)
        if launch_edge is None:
            fail(f"{source}:{path.first_line}: no launch clock edge")
        split = None
        for index, line in enumerate(lines):
            if line.kind == "label" and line.pin == "input external delay":
                split = index
                break
            if line.kind == "pin" and line.is_output and line.instance == path.start and not line.is_port:
                split = index
                break
        if split is None:
            fail(f"{source}:{path.first_line}: cannot find where the data path of {path.start} starts")
        self.launch_clock = [line for line in lines[:split] if line.kind == "pin"]
        self.data = [line for line in lines[split:] if line.kind == "pin"]
        self.data_start = lines[split].get("time") if lines[split].kind == "label" else lines[split - 1].get("time")
        self.launch_edge = launch_edge.get("time")
        if not self.data:
            fail(f"{source}:{path.first_line}: empty data path")
        self.end_pin = self.data[-1]

        # Split the capture side at the clock pin
        capture_edge = next((line for line in path.capture_lines if line.kind == "label"
                             and line.pin.startswith("clock ") and line.pin.endswith("edge)")), None)
        if capture_edge is None:
            fail(f"{source}:{path.first_line}: no capture clock edge")
        self.capture_edge = capture_edge.get("time")
        self.capture_clock = [line for line in path.capture_lines if line.kind == "pin"]
        self.crpr = next((line.get("delay") for line in path.capture_lines
                          if line.kind == "label" and line.pin == "clock reconvergence pessimism"), None)

    @staticmethod
    def insertion(clock, edge):
        if not clock:
            return None, None
        return clock[-1].get("time") - edge, clock[-1].pin

    def launch_insertion(self):
        return self.insertion(self.launch_clock, self.launch_edge)

    def capture_insertion(self):
        return self.insertion(self.capture_clock, self.capture_edge)

    def stages(self):
        return [line for line in self.data if line.is_output and not line.is_port]

    def shared_clock(self):
        launch = [line for line in self.launch_clock if line.is_output]
        capture = [line for line in self.capture_clock if line.is_output]
        shared = 0
        while shared < min(len(launch), len(capture)) and launch[shared].pin == capture[shared].pin:
            shared += 1
        return launch[:shared], launch[shared:], capture[shared:]


def repeater_group(line):
    base = re.split(r"[/.]", line.instance)[-1]
    prefix = re.match(r"[A-Za-z_]*", base).group(0).rstrip("_")
    cell = line.cell or ""
    if REPEATER_CELL.search(cell) or prefix.startswith(REPAIR_PREFIXES):
        return prefix or base
    return None


def cell_name(line):
    return (line.cell or "").replace("sky130_fd_sc_hd__", "")


# Re-timing in OpenSTA

def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"name {text} cannot be quoted for the timer")
    return "{" + text + "}"


def signoff_setup(folder):
    script = folder / "sta.tcl"
    constraints = folder / "effective.sdc"
    for file in (script, constraints):
        if not file.is_file():
            fail(f"missing {shown(file)}, which gives the Liberty and constraints sign-off timed with")
    text = script.read_text()
    libs = re.search(r'^set ::so::libs \[list ((?:"[^"]+"\s*)+)\]', text, re.M)
    root = re.search(r'^set ::so::root "([^"]+)"', text, re.M)
    if not libs or not root:
        fail(f"{shown(script)}: cannot find the Liberty list and checkout root")
    files = []
    for lib in re.findall(r'"([^"]+)"', libs.group(1)):
        if lib.startswith(root.group(1) + "/"):
            lib = str(CHECKOUT / lib[len(root.group(1)) + 1:])
        if not Path(lib).is_file():
            fail(f"missing Liberty {lib}, named in {shown(script)}")
        files.append(lib)
    return files, constraints


def retime(level, path, segments, corner, short, side, args):
    folder = Path(path.source).parent
    libs, constraints = signoff_setup(folder)
    netlist = args.handoff / level / f"{level}.v"
    parasitics = args.handoff / level / f"{level}_{short}.spef"
    for file in (netlist, parasitics):
        if not file.is_file():
            fail(f"missing hand-off file {shown(file)}")
    sta = shutil.which("sta")
    if sta is None:
        fail("OpenSTA (sta) is not on the PATH, so the wire delays cannot be re-timed")

    # Write the timer's script
    if path.start_kind and path.start_kind.startswith("input port"):
        start = f"[get_ports {tcl_word(path.start)}]"
    elif segments.launch_clock:
        start = f"[get_pins {tcl_word(segments.launch_clock[-1].pin)}]"
    else:
        start = f"[get_cells {tcl_word(path.start)}]"
    to = "-rise_to" if segments.end_pin.edge == "^" else "-fall_to"
    name = f"{level}_{side}_{corner}"
    args.scratch.mkdir(parents=True, exist_ok=True)
    script = args.scratch / f"{name}.tcl"
    report = args.scratch / f"{name}.rpt"
    log = args.scratch / f"{name}.log"
    commands = [f"read_liberty {tcl_word(lib)}" for lib in libs]
    commands += [
        f"read_verilog {tcl_word(str(netlist.resolve()))}",
        f"link_design {level}",
        "set_cmd_units -time ns -capacitance fF",
        f"read_spef {tcl_word(str(parasitics.resolve()))}",
        f"read_sdc {tcl_word(str(constraints.resolve()))}",
        "set_operating_conditions -analysis_type on_chip_variation",
        "set sta_recovery_removal_checks_enabled 1",
        "set sta_gated_clock_checks_enabled 1",
        f"report_checks -path_delay {path.path_type} -format full_clock_expanded -fields {{slew cap input_pins}}"
        f" -digits 3 -from {start} {to} [get_pins {tcl_word(segments.end_pin.pin)}]"
        f" > {tcl_word(str(report.resolve()))}",
    ]
    script.write_text("\n".join(commands) + "\n")

    # Run it
    say(f"re-timing {level} {side} at {corner} in OpenSTA, log {shown(log)}")
    report.unlink(missing_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=RETIME_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"OpenSTA did not finish {shown(script)} in {RETIME_TIMEOUT} s")
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        fail(f"OpenSTA failed on {shown(script)}: {errors[0] if errors else f'exit {result.returncode}'}")
    retimed = read_paths(report)
    if len(retimed) != 1:
        fail(f"{shown(report)} holds {len(retimed)} paths, expected 1")
    retimed = retimed[0]
    if (retimed.start, retimed.end) != (path.start, path.end):
        fail(f"{shown(report)} times {retimed.start} to {retimed.end}, not sign-off's {path.start} to {path.end}")
    if abs(retimed.slack - path.slack) > 0.002:
        fail(f"re-timed slack {retimed.slack:+.3f} ns differs from sign-off's {path.slack:+.4f} ns "
             f"({shown(report)}), so the hand-off files do not reproduce sign-off's path")
    return retimed, report


def split_wire(retimed):
    segments = Segments(retimed)
    wire = cell = driver = 0.0
    wire_into = {}
    for line in segments.data:
        if line.is_port:
            driver += line.get("delay")
        elif line.is_output:
            cell += line.get("delay")
        else:
            wire += line.get("delay")
            wire_into[line.instance] = (line.get("delay"), line.get("slew"))
    for line in segments.launch_clock + segments.capture_clock:
        if not line.is_output and not line.is_port:
            wire_into.setdefault(line.instance, (line.get("delay"), line.get("slew")))
    total = retimed.arrival - segments.data_start
    if abs(wire + cell + driver - total) > 0.0006 * (len(segments.data) + 1):
        fail(f"{shown(retimed.source)}: stage delays add to {wire + cell + driver:.3f} ns, "
             f"not the data path's {total:.3f} ns")
    return wire, cell, driver, total, wire_into


# Report

def describe(level, side, corner, path, retimed, retimed_report, out):
    segments = Segments(path)
    wire, cell, driver, total, wire_into = split_wire(retimed)
    stages = segments.stages()
    groups = {}
    repeater_delay = 0.0
    for line in stages:
        group = repeater_group(line)
        if group:
            groups[group] = groups.get(group, 0) + 1
            repeater_delay += line.get("delay")
    repeaters = sum(groups.values())
    breakdown = ", ".join(f"{name} {count}" for name, count in sorted(groups.items(), key=lambda item: -item[1]))
    check = path.end_kind.split(" check")[0] if path.end_kind and " check " in path.end_kind else side

    out.append(f"{level}: worst {side} at {corner}, from {shown(path.source)}")
    out.append(f"  check            {check} ({path.path_type}), path group {path.group}")
    out.append(f"  startpoint       {path.start} ({path.start_kind})")
    out.append(f"  endpoint         {segments.end_pin.pin}")
    out.append(f"  slack            {path.slack:+.3f} ns (re-timed {retimed.slack:+.3f} ns)")
    out.append(f"  stages           {len(stages)} cell arc{'s' if len(stages) != 1 else ''}, {repeaters} repeaters"
               + (f" ({breakdown}) adding {repeater_delay:.3f} ns" if repeaters else ""))
    out.append(f"  data path        {total:.3f} ns: wire {wire:.3f} ns ({100 * wire / total:.1f}%), cells {cell:.3f} ns"
               + (f", input driver {driver:.3f} ns" if driver else "") + f", re-timed in {shown(retimed_report)}")
    for label, (value, pin) in (("launch clock", segments.launch_insertion()),
                                ("capture clock", segments.capture_insertion())):
        if value is None:
            out.append(f"  {label:<16} none: the clock is ideal at this end")
        else:
            note = ""
            if label == "launch clock" and path.start_kind.startswith("input port"):
                note = " (reference pin of the input delay)"
            out.append(f"  {label:<16} {value:.3f} ns at {pin}{note}")
    if segments.crpr is not None:
        out.append(f"  pessimism credit {abs(segments.crpr):.3f} ns")

    # Clock trunk and root, then each branch's heaviest stage
    shared, launch_branch, capture_branch = segments.shared_clock()
    out.append("  shared clock stages        cell         fanout   load fF  slew ns  delay ns  wire in ns")
    for line in shared:
        wire_in = wire_into.get(line.instance, (None, None))[0]
        out.append(f"    {line.instance:<24} {cell_name(line) if not line.is_port else 'port':<12} "
                   f"{line.get('fanout') or 0:>6} {line.get('cap'):>9.1f} {line.get('slew'):>8.3f} "
                   f"{line.get('delay'):>9.3f} {'' if wire_in is None else f'{wire_in:>10.3f}'}")
    for label, branch in (("launch", launch_branch), ("capture", capture_branch)):
        if branch:
            heaviest = max(branch, key=lambda line: line.get("cap"))
            out.append(f"  heaviest {label} branch stage {heaviest.instance} ({cell_name(heaviest)}): "
                       f"{heaviest.get('cap'):.1f} fF, {heaviest.get('slew'):.3f} ns slew, {heaviest.get('delay'):.3f} ns")

    # Data path stages
    out.append("  data path stages           cell         fanout   load fF  slew ns  delay ns  wire in ns  repeater")
    for line in segments.data:
        if not line.is_output:
            continue
        wire_in = wire_into.get(line.instance, (None, None))[0]
        group = repeater_group(line) if not line.is_port else None
        out.append(f"    {line.instance:<24} {cell_name(line) if not line.is_port else 'port':<12} "
                   f"{line.get('fanout') or 0:>6} {line.get('cap'):>9.1f} {line.get('slew'):>8.3f} "
                   f"{line.get('delay'):>9.3f} {'' if wire_in is None else f'{wire_in:>10.3f}':>11}  {group or ''}")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Summarize each level's worst setup and hold path")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--partition-timing", type=Path, default=Path("build/signoff/mpx_macropixel/timing"))
    parser.add_argument("--top-timing", type=Path, default=Path("build/mocoa_mpx/signoff/timing"))
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--scratch", type=Path, default=Path("build/worst_paths_scratch"))
    parser.add_argument("--commit-file", type=Path, default=Path("build/signoff_commit.txt"))
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()
    timing = {"mpx_macropixel": args.partition_timing, "mocoa_mpx": args.top_timing}

    # Read every report before timing anything
    worst = []
    for level in LEVELS:
        for side, _, corner, short in CHECKS:
            report = timing[level] / args.mode / corner / f"{side}.rpt"
            say(f"reading {shown(report)}")
            paths = read_paths(report)
            worst.append((level, side, corner, short, min(paths, key=lambda path: path.slack)))

    # Re-time each worst path with its wires apart
    if args.commit_file.is_file():
        run = f"the sign-off run of commit {args.commit_file.read_text().strip()[:12]} ({shown(args.commit_file)})"
    else:
        run = f"a sign-off run whose commit is not recorded (no {shown(args.commit_file)})"
    out = [f"Worst paths of mode {args.mode}, from the reports of {run} under {shown(args.partition_timing)} "
           f"and {shown(args.top_timing)}",
           "The sign-off reports fold each net delay into the next stage, so each path was re-timed in OpenSTA from "
           f"the hand-off netlist and SPEF under {shown(args.handoff)}, with the Liberty files named in sign-off's "
           "sta.tcl and its effective.sdc (report_checks -fields {slew cap input_pins} -digits 3).",
           "Stage figures are sign-off's, each stage's delay including the wire into it. Wire-in figures are "
           "re-timed. Repeaters are buffer, inverter and delay cells or repair-named instances on the data path.",
           ""]
    for level, side, corner, short, path in worst:
        segments = Segments(path)
        retimed, retimed_report = retime(level, path, segments, corner, short, side, args)
        describe(level, side, corner, path, retimed, retimed_report, out)

    text = "\n".join(out)
    print(text)
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        partial = args.output.with_suffix(args.output.suffix + ".partial")
        partial.write_text(text + "\n")
        partial.replace(args.output)
        say(f"wrote {shown(args.output)}")


if __name__ == "__main__":
    main()
