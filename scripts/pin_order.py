#!/usr/bin/env python3
"""Writes the pin order of a routed level from its DEF, edge by edge."""

import argparse
import csv
import os
import re
import sys

EDGES = ("north", "east", "south", "west")

# Interfaces by port name, in order of matching. A pattern ending in "_" is a prefix, any other a
# whole name. A top port of one pseudo-channel gets it added (dram_pc0).
INTERFACES = (
    ("clk", ("clk",)),
    ("wrck", ("wrck",)),
    ("reset", ("rst_n", "wrstn")),
    ("scan", ("scan_", "test_mode")),
    ("host", ("host_",)),
    ("desc", ("desc_",)),
    ("wsp", ("wsp_",)),
    ("dram", ("dram_",)),
    ("simd", ("simd_",)),
    ("cmd", ("cmd_",)),
    ("cfg", ("cfg_",)),
    ("evt", ("evt_",)),
    ("err", ("err_",)),
)

SHAPE = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                   r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
POLYGON = re.compile(r"\+ POLYGON (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?((?: \( -?\d+ -?\d+ \))+)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def interface(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for label, patterns in INTERFACES:
        for pattern in patterns:
            if base == pattern or (pattern.endswith("_") and base.startswith(pattern)):
                channel = re.search(r"_(pc\d+)$", base)
                return "%s_%s" % (label, channel.group(1)) if channel else label
    return None


def rotate(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def port_shapes(text):
    """(layer, box) of one port in DEF units, placed; None when the port has no placement."""
    place = PLACEMENT.search(text)
    if not place:
        return None
    origin_x, origin_y = int(place.group(2)), int(place.group(3))
    orientation = place.group(4)
    local = []
    for match in SHAPE.finditer(text):
        local.append((match.group(1), [(int(match.group(2)), int(match.group(3))),
                                       (int(match.group(4)), int(match.group(5)))]))
    for match in POLYGON.finditer(text):
        numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
        local.append((match.group(1), list(zip(numbers[0::2], numbers[1::2]))))
    shapes = []
    for layer, points in local:
        moved = [rotate(point, orientation) for point in points]
        xs = [x + origin_x for x, y in moved]
        ys = [y + origin_y for x, y in moved]
        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not units:
        raise ValueError("no UNITS line")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no PINS section")

    pins = []
    for part in section.group(2).split(";"):
        statement = " ".join(part.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError("cannot read PINS statement '%s'" % statement[:60])
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        ports = re.split(r"\+ PORT\b", statement)
        if len(ports) > 1:
            ports = ports[1:]
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "via": "+ VIA " in statement, "ports": [port_shapes(port) for port in ports]})
    if len(pins) != int(section.group(1)):
        raise ValueError("PINS says %s pins, %d read" % (section.group(1), len(pins)))
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def edges_touched(box, die):
    """The die edges that a shape lies on, with its middle along each, in DEF units."""
    x1, y1, x2, y2 = box
    die_x1, die_y1, die_x2, die_y2 = die
    touched = []
    if y1 <= die_y1 and y2 > die_y1:
        touched.append(("south", (x1 + x2) / 2 - die_x1))
    if y2 >= die_y2 and y1 < die_y2:
        touched.append(("north", (x1 + x2) / 2 - die_x1))
    if x1 <= die_x1 and x2 > die_x1:
        touched.append(("west", (y1 + y2) / 2 - die_y1))
    if x2 >= die_x2 and x1 < die_x2:
        touched.append(("east", (y1 + y2) / 2 - die_y1))
    outside = x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2
    return touched, outside


def place_pins(scale, die, pins, failures):
    rows = {edge: [] for edge in EDGES}
    for pin in pins:
        name = pin["name"]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label = interface(name)
        if label is None:
            failures.append("pin %s belongs to no known interface" % name)
        if pin["via"]:
            failures.append("pin %s has a via shape, which this script does not read" % name)
            continue
        if any(shapes is None for shapes in pin["ports"]):
            failures.append("pin %s is not placed" % name)
            continue
        shapes = [shape for shapes in pin["ports"] for shape in shapes]
        if not shapes:
            failures.append("pin %s has no shape" % name)
            continue
        sides = set()
        positions = []
        for layer, box in shapes:
            touched, outside = edges_touched(box, die)
            if outside:
                failures.append("pin %s: %s shape reaches outside the die" % (name, layer))
            if len(touched) != 1:
                where = "on no die edge" if not touched else "at a corner"
                failures.append("pin %s: %s shape at (%.3f, %.3f) is %s" % (
                    name, layer, (box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale, where))
                continue
            sides.add(touched[0][0])
            positions.append(touched[0][1])
        if len(sides) > 1:
            failures.append("pin %s lies on the %s edges" % (name, " and ".join(sorted(sides))))
        if len(sides) != 1 or len(positions) != len(shapes):
            continue
        layers = " ".join(sorted({layer for layer, box in shapes}))
        rows[sides.pop()].append((sum(positions) / len(positions) / scale, layers, name, label))
    return rows


def write_order(rows, path):
    temporary = path + ".new"
    with open(temporary, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("edge", "index", "pin", "interface", "layer", "position_um"))
        for edge in EDGES:
            for index, (position, layers, name, label) in enumerate(sorted(rows[edge]), 1):
                writer.writerow((edge, index, name, label, layers, "%.3f" % position))
    os.replace(temporary, path)


def print_summary(rows):
    """Interfaces of each edge in the order of their first pin, with span, layers and count."""
    for edge in EDGES:
        ordered = sorted(rows[edge])
        print("%s: %d pins" % (edge, len(ordered)))
        groups = {}
        for position, layers, name, label in ordered:
            group = groups.setdefault(label, {"layers": set(), "first": position, "count": 0})
            group["layers"].update(layers.split())
            group["last"] = position
            group["count"] += 1
        for label, group in groups.items():
            print("  %-12s %-6s %9.3f to %9.3f um %5d" % (
                label, "/".join(sorted(group["layers"])), group["first"], group["last"], group["count"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="the pin order, CSV")
    arguments = parser.parse_args()

    failures = []
    try:
        scale, die, pins = read_def(arguments.def_file)
        rows = place_pins(scale, die, pins, failures)
    except (OSError, ValueError, KeyError) as error:
        failures.append("cannot read %s: %s" % (arguments.def_file, error))

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("pin order of %s failed" % arguments.def_file)
        return 1
    write_order(rows, arguments.out)
    print_summary(rows)
    print("pin order of %s: %d pins written to %s" % (
        arguments.def_file, sum(len(edge) for edge in rows.values()), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
