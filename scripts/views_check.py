#!/usr/bin/env python3
"""Hand-off views against their routed netlists."""

import argparse
import re
import sys
from collections import defaultdict

# Tolerance
# The views are written on OpenROAD's own extraction and the netlist is timed on sign-off's, so wire delays may
# differ by a few percent. An arc agrees within 20 ps plus 2% of the netlist's figure.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.02

# The parent's SDC derates every cell, the view's included, by 5% early and late, but not its checks
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


class Unparsed(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Unparsed(f"line {line}: cannot read {text[position:position + 40]!r}")
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, quoted, punct, word = match.groups()
        if comment:
            continue
        if quoted is not None:
            found.append((quoted[1:-1], line, True))
        elif punct is not None:
            found.append((punct, line, False))
        elif word is not None:
            found.append((word, line, False))
    return found


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        items = tokens(handle.read())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise Unparsed(f"{path}: unexpected end of file")
        value, line, quoted = items[position]
        if expected is not None and (value != expected or quoted):
            raise Unparsed(f"{path} line {line}: expected {expected!r}, found {value!r}")
        position += 1
        return value, line, quoted

    def arguments():
        values = []
        take("(")
        while True:
            value, line, quoted = take()
            if value == ")" and not quoted:
                return values
            if value == "," and not quoted:
                continue
            values.append(value)

    def body(group):
        while True:
            name, line, quoted = take()
            if name == "}" and not quoted:
                return
            if quoted:
                raise Unparsed(f"{path} line {line}: unexpected string {name!r}")
            following = items[position][0] if position < len(items) else ""
            if following == ":":
                take(":")
                parts = []
                while True:
                    value, line2, quoted2 = take()
                    if value == ";" and not quoted2:
                        break
                    if value == "}" and not quoted2:
                        position_back()
                        break
                    parts.append(value)
                group.attrs[name] = " ".join(parts)
            elif following == "(":
                args = arguments()
                after = items[position][0] if position < len(items) else ""
                if after == "{":
                    take("{")
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if after == ";":
                        take(";")
                    group.complex[name].append(args)
            else:
                raise Unparsed(f"{path} line {line}: cannot read statement {name!r}")

    def position_back():
        nonlocal position
        position -= 1

    name, line, _ = take()
    if name != "library":
        raise Unparsed(f"{path} line {line}: no library group")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unparsed(f"{path} line {line}: bad numbers {text!r}")


def table(group, path):
    values = group.complex.get("values")
    if not values:
        raise Unparsed(f"{path} line {group.line}: {group.kind} has no values")
    figures = numbers(" ".join(values[0]), path, group.line)
    index = group.complex.get("index_1")
    if index:
        axis = numbers(" ".join(index[0]), path, group.line)
        if len(axis) != len(figures):
            raise Unparsed(f"{path} line {group.line}: {group.kind} has {len(axis)} indices and {len(figures)} values")
        return axis, figures
    if len(figures) != 1:
        raise Unparsed(f"{path} line {group.line}: {group.kind} is neither scalar nor one-dimensional")
    return None, figures


def interpolate(axis, figures, load):
    if axis is None:
        return figures[0]
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(i for i in range(len(axis) - 1) if axis[i] <= load)
    x0, x1 = axis[low], axis[low + 1]
    y0, y1 = figures[low], figures[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def view_ports_and_arcs(path, cell_name, load):
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    widths = {}
    for bus_type in library.find("type"):
        widths[bus_type.args[0]] = int(bus_type.attrs.get("bit_width", "0"))
    ports = {}
    arcs = {}
    pins = []
    supplies = {pin.args[0]: pin.attrs.get("pg_type", "") for pin in cell.find("pg_pin")}
    for pin in cell.find("pin"):
        pins.append((pin, pin.args[0], 1))
    for bus in cell.find("bus"):
        name = bus.args[0]
        bus_type = bus.attrs.get("bus_type")
        if bus_type not in widths:
            raise Unparsed(f"{path} line {bus.line}: bus {name} has unknown type {bus_type}")
        members = bus.find("pin")
        if len(members) != widths[bus_type]:
            raise Unparsed(f"{path} line {bus.line}: bus {name} has {len(members)} pins and width {widths[bus_type]}")
        for pin in members:
            pins.append((pin, pin.args[0], widths[bus_type]))
    for pin, name, _ in pins:
        direction = pin.attrs.get("direction")
        if direction is None:
            raise Unparsed(f"{path} line {pin.line}: pin {name} has no direction")
        ports[name] = direction
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "").strip('"')
            if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                check = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
                for group in timing.groups:
                    if group.kind not in ("rise_constraint", "fall_constraint"):
                        raise Unparsed(f"{path} line {group.line}: unexpected {group.kind} in {kind}")
                    axis, figures = table(group, path)
                    if axis is not None:
                        raise Unparsed(f"{path} line {group.line}: {kind} of {name} is not scalar")
                    rf = group.kind.split("_")[0]
                    key = (check, name, related, rf)
                    arcs[key] = max(arcs.get(key, figures[0]), figures[0])
            elif kind in ("rising_edge", "combinational"):
                for group in timing.groups:
                    if group.kind in ("rise_transition", "fall_transition"):
                        continue
                    if group.kind not in ("cell_rise", "cell_fall"):
                        raise Unparsed(f"{path} line {group.line}: unexpected {group.kind} in {kind}")
                    axis, figures = table(group, path)
                    value = interpolate(axis, figures, load)
                    rf = group.kind.split("_")[1]
                    if kind == "rising_edge":
                        arcs[("output_max", name, related, rf)] = value * LATE_DERATE
                        arcs[("output_min", name, related, rf)] = value * EARLY_DERATE
                    else:
                        arcs[("comb_max", related, name, rf)] = value * LATE_DERATE
                        arcs[("comb_min", related, name, rf)] = value * EARLY_DERATE
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "insertion_min" if kind.startswith("min") else "insertion_max"
                derate = EARLY_DERATE if side == "insertion_min" else LATE_DERATE
                for group in timing.groups:
                    if group.kind not in ("cell_rise", "cell_fall"):
                        raise Unparsed(f"{path} line {group.line}: unexpected {group.kind} in {kind}")
                    axis, figures = table(group, path)
                    arcs[(side, name, name, group.kind.split("_")[1])] = figures[0] * derate
            else:
                raise Unparsed(f"{path} line {timing.line}: unknown timing type {kind} on pin {name}")
    return ports, supplies, arcs


# LEF and Verilog ports

def lef_ports(path, macro):
    ports = {}
    inside = False
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = len(words) > 1 and words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                ports[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                ports[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                ports[pin]["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if ports[pin]["direction"] is None:
                    raise Unparsed(f"{path} line {number}: pin {pin} has no direction")
                pin = None
    if not ports:
        raise Unparsed(f"{path}: no pins of macro {macro}")
    signals = {name: port["direction"] for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}
    supplies = {name: port["use"] for name, port in ports.items() if port["use"] in ("POWER", "GROUND")}
    return signals, supplies


def verilog_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unparsed(f"{path}: no module {module}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   match.group(1), re.M):
        direction, bus, high, low, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise Unparsed(f"{path}: cannot read port declaration {declaration.group(0).strip()!r}")
            if bus:
                high, low = int(high), int(low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unparsed(f"{path}: module {module} declares no port")
    return ports


def buses(names):
    widths = defaultdict(int)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        widths[match.group(1) if match else name] += 1
    return widths


# Netlist figures from scripts/views_check.tcl

def macro_trees(paths):
    trees = {}
    for path in paths:
        library = parse_liberty(path)
        for cell in library.find("cell"):
            for pin in cell.find("pin"):
                for timing in pin.find("timing"):
                    kind = timing.attrs.get("timing_type", "")
                    if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        continue
                    side = kind.split("_")[0]
                    for group in timing.groups:
                        _, figures = table(group, path)
                        trees[(cell.args[0], pin.args[0], side, group.kind.split("_")[1])] = figures[0]
    return trees


def netlist_figures(path, trees):
    ports = {}
    arcs = {}
    notes = []
    loaded = None
    cells = {}
    registers = {}
    macros = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Unparsed(f"{path} line {number}: {line.strip()!r}")
            kind, port, clock, transition, value = fields
            try:
                value = float(value)
            except ValueError:
                raise Unparsed(f"{path} line {number}: {line.strip()!r}")
            if kind == "port":
                ports[port] = transition
            elif kind == "clock_drive":
                notes.append(f"clock driver {port} {transition} {value:.3f} ns taken off")
            elif kind == "annotation" and transition == "unannotated_drivers":
                notes.append(f"{int(value)} drivers without parasitics")
            elif kind == "annotation" and transition == "loaded_unannotated_drivers":
                loaded = int(value)
                notes.append(f"{loaded} of them drive a pin")
            elif kind == "macro_cell":
                cells[port] = transition
            elif kind in ("register_clock_min", "register_clock_max"):
                registers[(kind.split("_")[-1], port, clock, transition)] = value
            elif kind in ("macro_clock_min", "macro_clock_max"):
                macros[(kind.split("_")[-1], clock, transition)].append((port, value))
            elif kind in ("setup", "hold", "output_max", "output_min"):
                key = (kind, port, clock, transition)
                keep = min if kind == "output_min" else max
                arcs[key] = keep(arcs[key], value) if key in arcs else value
            elif kind in ("comb_max", "comb_min"):
                arcs[(kind, port, clock, transition)] = value
            else:
                raise Unparsed(f"{path} line {number}: unknown kind {kind}")

    if loaded is None:
        raise Unparsed(f"{path}: no count of the drivers without parasitics")

    # Add each macro's own insertion to the arrival at its clock pin
    for (side, port, clock, transition), value in registers.items():
        best = value
        for pin, arrival in macros.get((side, clock, transition), []):
            cell = cells.get(pin)
            if cell is None:
                raise Unparsed(f"{path}: macro clock pin {pin} has no cell")
            inner = trees.get((cell, pin.rsplit("/", 1)[-1], side, transition), 0.0)
            derate = EARLY_DERATE if side == "min" else LATE_DERATE
            total = arrival + inner * derate
            best = min(best, total) if side == "min" else max(best, total)
        arcs[(f"insertion_{side}", port, clock, transition)] = best
    return ports, arcs, notes, loaded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--load", type=float, default=0.020)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    problems = []
    lines = []

    def say(text):
        lines.append(text)

    try:
        lef, supplies = lef_ports(args.lef, args.level)
        view_pins, view_supplies, view_arcs = view_ports_and_arcs(args.lib, args.level, args.load)
        verilog = verilog_ports(args.netlist, args.level)
        timed_ports, netlist_arcs, notes, loaded = netlist_figures(args.figures, macro_trees(args.macro_lib))
    except (Unparsed, OSError) as error:
        print(f"views_check: {args.level} {args.corner} FAIL cannot compare: {error}")
        with open(args.report, "w") as handle:
            handle.write(f"{args.level} {args.corner}: FAIL cannot compare: {error}\n")
        with open(args.tsv, "w") as handle:
            handle.write("level\tcorner\tkind\tport\tclock\ttransition\tview_ns\tnetlist_ns\tdifference_ns\t"
                         "tolerance_ns\tverdict\n")
            handle.write(f"{args.level}\t{args.corner}\tinput\t\t\t\t\t\t\t\tFAIL cannot compare: {error}\n")
        return 1

    # Require parasitics on every driven wire
    if loaded:
        problems.append(f"{loaded} drivers of a pin have no parasitics in the SPEF")
        rows.append(("annotation", "", "", "", "", "", "", "", f"FAIL {loaded} loaded drivers without parasitics"))

    # Compare the supply pins
    say(f"{args.level} at {args.corner}: {len(lef)} signal pins in the LEF, {len(view_pins)} in the Liberty, "
        f"{len(verilog)} in the netlist, {len(timed_ports)} timed; supplies {', '.join(sorted(supplies)) or 'none'}")
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for name, use in sorted(supplies.items()):
        if view_supplies.get(name) != kinds[use]:
            written = f"pin with direction {view_pins[name]}" if name in view_pins else \
                f"pg_pin of type {view_supplies[name]}" if name in view_supplies else "missing"
            problems.append(f"supply {name}: LEF {use}, Liberty {written}")
            rows.append(("supply", name, "", "", "", "", "", "", f"FAIL LEF {use}, Liberty {written}"))
    for name in sorted(set(view_supplies) - set(supplies)):
        problems.append(f"supply {name}: Liberty pg_pin, not a supply in the LEF")
        rows.append(("supply", name, "", "", "", "", "", "", "FAIL not a supply in the LEF"))

    # Compare the ports
    view_signals = {name: direction for name, direction in view_pins.items() if name not in supplies}
    sources = {"LEF": lef, "Liberty": view_signals, "netlist": verilog, "timed netlist": timed_ports}
    every = sorted(set().union(*[set(ports) for ports in sources.values()]))
    for name in every:
        directions = {source: ports.get(name) for source, ports in sources.items()}
        missing = [source for source, direction in directions.items() if direction is None]
        distinct = set(direction for direction in directions.values() if direction is not None)
        if missing or len(distinct) != 1:
            text = ", ".join(f"{source} {direction or 'missing'}" for source, direction in directions.items())
            problems.append(f"port {name}: {text}")
            rows.append(("port", name, "", "", "", "", "", "", "FAIL " + text))
    widths = {source: buses(ports) for source, ports in sources.items()}
    for bus in sorted(set().union(*[set(width) for width in widths.values()])):
        found = {source: width.get(bus, 0) for source, width in widths.items()}
        if len(set(found.values())) != 1:
            text = ", ".join(f"{source} {count}" for source, count in found.items())
            problems.append(f"bus {bus} width: {text}")
            rows.append(("width", bus, "", "", "", "", "", "", "FAIL " + text))

    # Compare the arcs
    worst = {}
    outside = defaultdict(int)
    compared = defaultdict(int)
    for key in sorted(set(view_arcs) | set(netlist_arcs)):
        kind, port, clock, transition = key
        view = view_arcs.get(key)
        netlist = netlist_arcs.get(key)
        if view is None or netlist is None:
            where = "view" if netlist is None else "netlist"
            figure = view if view is not None else netlist
            problems.append(f"{kind} {port} {clock} {transition}: only in the {where} ({figure:.3f} ns)")
            rows.append((kind, port, clock, transition, "" if view is None else f"{view:.4f}",
                         "" if netlist is None else f"{netlist:.4f}", "", "", f"FAIL only in the {where}"))
            outside[kind] += 1
            continue
        compared[kind] += 1
        difference = view - netlist
        tolerance = TOLERANCE_NS + TOLERANCE_SHARE * abs(netlist)
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        if verdict == "FAIL":
            outside[kind] += 1
            problems.append(f"{kind} {port} {clock} {transition}: view {view:.3f} ns, netlist {netlist:.3f} ns, "
                            f"difference {difference:+.3f} ns, tolerance {tolerance:.3f} ns")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, clock, transition, view, netlist)
        rows.append((kind, port, clock, transition, f"{view:.4f}", f"{netlist:.4f}", f"{difference:+.4f}",
                     f"{tolerance:.4f}", verdict))

    with open(args.tsv, "w") as handle:
        handle.write("level\tcorner\tkind\tport\tclock\ttransition\tview_ns\tnetlist_ns\tdifference_ns\t"
                     "tolerance_ns\tverdict\n")
        for row in rows:
            handle.write("\t".join([args.level, args.corner] + list(row)) + "\n")

    for note in notes:
        say(f"  note: {note}")
    say(f"  {'kind':<14} {'compared':>8} {'outside':>8}  worst difference (view - netlist)")
    kinds_shown = {"setup", "hold", "output_max", "output_min", "comb_max", "comb_min", "insertion_max",
                   "insertion_min"} | set(compared) | set(outside)
    for kind in sorted(kinds_shown):
        if kind in worst:
            difference, port, clock, transition, view, netlist = worst[kind]
            text = f"{difference:+.3f} ns at {port} {clock} {transition} (view {view:.3f}, netlist {netlist:.3f})"
        else:
            text = "in neither" if outside[kind] == 0 else "on one side only, listed below"
        say(f"  {kind:<14} {compared[kind]:>8} {outside[kind]:>8}  {text}")
    verdict = "FAIL" if problems else "PASS"
    say(f"  {args.level} {args.corner}: {verdict}, {len(problems)} disagreements")
    for problem in problems:
        say(f"    {problem}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("    ")]
    for line in shown:
        print(f"views_check: {line}")
    for problem in problems[:10]:
        print(f"views_check:     {problem}")
    if len(problems) > 10:
        print(f"views_check:     and {len(problems) - 10} more in {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"views_check: FAIL the comparison crashed: {type(error).__name__}: {error}")
        sys.exit(2)
