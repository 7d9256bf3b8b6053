#!/usr/bin/env python3
"""Write the top's supply feed points into its sign-off configuration.

The power grid stage lists both ends of every met5 strap (OUT/power_sources.txt: NET LAYER X Y, in um). The top is
fed at the west and east ends of those straps, so each end becomes a [power] sources point, 1 um inside the strap's
end so that it lies on the wire. The points are written between two marker lines of signoff/mocoa_mpx.toml, which
says that they are generated.

    power_sources.py LIST TOML           rewrite the block
    power_sources.py --check LIST TOML   fail unless the block holds what LIST gives
"""

import sys
from pathlib import Path

BEGIN = "# power sources: begin, written by flow/mocoa_mpx/power_sources.py from the grid stage's list"
END = "# power sources: end"
INSET_UM = 1.0


def fail(message):
    sys.exit(f"power_sources: FAIL {message}")


def read_points(path):
    if not path.is_file():
        fail(f"missing {path}")
    points = {}
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            fail(f"{path}:{number}: unparsed line: {line}")
        net, layer = words[0], words[1]
        try:
            x, y = float(words[2]), float(words[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        ends.setdefault((net, layer, y), []).append(x)
    for (net, layer, y), xs in sorted(ends.items()):
        if len(xs) != 2:
            fail(f"strap of {net} at y {y} has {len(xs)} ends, not 2")
        west, east = min(xs), max(xs)
        if east - west <= 2 * INSET_UM:
            fail(f"strap of {net} at y {y} is too short")
        points.setdefault(net, []).append((layer, west + INSET_UM, y))
        points.setdefault(net, []).append((layer, east - INSET_UM, y))
    for net in ("VDD", "VSS"):
        if net not in points:
            fail(f"no feed point of {net} in {path}")
    return points


def block(points):
    lines = [BEGIN]
    for net in sorted(points):
        items = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{items}]")
    lines.append(END)
    return "\n".join(lines)


def split(text, toml):
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{toml} needs one '{BEGIN}' line and one '{END}' line")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    return head, tail


def main(arguments):
    check = arguments[:1] == ["--check"]
    if check:
        arguments = arguments[1:]
    if len(arguments) != 2:
        fail("usage: power_sources.py [--check] LIST TOML")
    listing, toml = Path(arguments[0]), Path(arguments[1])
    points = read_points(listing)
    text = toml.read_text()
    head, tail = split(text, toml)
    wanted = head + block(points) + tail
    count = sum(len(value) for value in points.values())
    if check:
        if wanted != text:
            fail(f"{toml} does not hold the {count} feed points of {listing}: run flow/mocoa_mpx/power_sources.py")
        print(f"power_sources: {toml} holds the {count} feed points of {listing}")
        return
    toml.write_text(wanted)
    print(f"power_sources: wrote {count} feed points into {toml}")


if __name__ == "__main__":
    main(sys.argv[1:])
