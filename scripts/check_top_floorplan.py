#!/usr/bin/env python3
"""Holds a placed top to its floorplan: outline, slots, channels, keep-out, pins, macros and the room
left around the issue loop."""

import argparse
import re
import sys

ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
EDGE_TOLERANCE = 0.5
# Partition corners snap to the 0.432 x 2.16 um grid of the rows and M4 tracks.
SLOT_TOLERANCE = 2.2
KEEP_OUT_LEVELS = range(1, 6)
# Room for the functional ECO beside the scheduler: cells (taps included, fill not) may cover at most
# this share of a square window centred on the issue register and the rotation pointers.
LOOP_REGISTERS = ("u_engine.cmd_", "u_engine.issued_", "u_engine.u_scheduler.")
LOOP_WINDOW = 20.0
LOOP_DENSITY = 0.65
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups whole."""
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and not depth:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    if depth:
        raise ValueError("unbalanced braces in %r" % text[:40])
    if current:
        words.append(current)
    return words


def read_settings(path):
    """The 'set name value' commands of a layout settings file, values as Tcl words."""
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.MULTILINE):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            settings[match.group(1)] = rest[1:end]
        else:
            settings[match.group(1)] = rest.split("\n")[0].strip()
    return settings


def box_setting(settings, name):
    values = [float(word) for word in tcl_words(settings[name])]
    if len(values) != 4:
        raise ValueError("setting %s is not a box" % name)
    return tuple(values)


def read_lef(paths):
    """Sizes and classes of macros and sites, and the layers of each via."""
    masters = {}
    vias = {}
    for path in paths:
        name = None
        via = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif words[0] == "VIA" and len(words) >= 2 and name is None:
                    via = words[1]
                    vias[via] = {"layers": set(), "box": None}
                elif via is not None:
                    if words[0] == "LAYER":
                        vias[via]["layers"].add(words[1])
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) >= 5:
                        x1, y1, x2, y2 = (float(value) for value in words[1:5])
                        vias[via]["box"] = grow(vias[via]["box"], (x1, y1, x2, y2))
                    elif words[0] == "END" and len(words) > 1 and words[1] == via:
                        via = None
                elif name is not None:
                    if words[0] == "SIZE":
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "CLASS" and pin is None:
                        masters[name]["class"] = words[1]
                    elif words[0] == "PIN":
                        pin = words[1]
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == name:
                            name = None
    return masters, vias


def grow(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else ""


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip().startswith("-")]


def oriented_size(size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def read_def(path, vias):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not units:
        raise ValueError("no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[2:])
        design["rows"].append((match.group(1), match.group(2), x / scale, y / scale,
                               max(count_x, 1) * step_x / scale, max(count_y - 1, 0) * step_y / scale))

    design["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise ValueError("component %s is not placed" % words[1])
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale),
            "orientation": place.group(4),
        }

    design["pins"] = {}
    for statement in statements(section(text, "PINS")):
        words = statement.split()
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = []
        for match in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((match.group(1),) + tuple(int(value) / scale for value in match.groups()[1:]))
        pin = {"use": use.group(1) if use else "SIGNAL", "at": None, "shapes": []}
        if place:
            x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
            pin["at"] = (x, y)
            for layer, x1, y1, x2, y2 in shapes:
                corners = [rotate(point, place.group(4)) for point in ((x1, y1), (x2, y2))]
                xs = [corner[0] + x for corner in corners]
                ys = [corner[1] + y for corner in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        design["pins"][words[1]] = pin

    design["blockages"] = []
    for statement in statements(section(text, "BLOCKAGES")):
        kind = "placement" if statement.startswith("- PLACEMENT") else None
        layer = re.match(r"- LAYER (\S+)", statement)
        if layer:
            kind = layer.group(1)
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append((kind, tuple(int(value) / scale for value in match.groups())))

    known_vias = dict(vias)
    for statement in statements(section(text, "VIAS")):
        known_vias[statement.split()[1]] = def_via(statement, scale)

    design["wires"] = []
    design["unknown_vias"] = set()
    for name in ("SPECIALNETS", "NETS"):
        for statement in statements(section(text, name)):
            design["wires"] += wire_shapes(statement, scale, known_vias, design["unknown_vias"])
    return design


def def_via(statement, scale):
    """Layers and extent of a via of the DEF, drawn by rectangles or by a via rule."""
    layers = set(re.findall(r"\+ RECT (\S+)", statement))
    box = None
    for match in re.finditer(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        box = grow(box, tuple(int(value) / scale for value in match.groups()))
    rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
    if rule:
        layers |= set(rule.groups())
        numbers = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
            found = re.search(r"\+ %s((?: -?\d+){%d})" % (key, count), statement)
            numbers[key] = [int(value) for value in found.group(1).split()] if found else [0] * count
        rows, columns = numbers["ROWCOL"] if any(numbers["ROWCOL"]) else (1, 1)
        cut_x, cut_y = numbers["CUTSIZE"]
        space_x, space_y = numbers["CUTSPACING"]
        enclosure = numbers["ENCLOSURE"]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        box = grow(box, (-half_x / scale, -half_y / scale, half_x / scale, half_y / scale))
    if not layers:
        raise ValueError("via %s has no layers" % statement.split()[1])
    return {"layers": layers, "box": box}


def rotate(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def wire_shapes(statement, scale, vias, unknown):
    """(layer, box) for every wire segment, via and rectangle of one net's routing."""
    shapes = []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    width = 0.0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            width = 0.0
            last = None
            if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / scale
                index += 1
            continue
        if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] != "(":
            numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
            if len(numbers) == 4:
                box = tuple(value / scale for value in numbers)
                shapes.append((tokens[index + 1], (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
            index += 2
            continue
        if token == "RECT" and last is not None:
            numbers = [int(value) for value in tokens[index + 1:index + 11] if re.fullmatch(r"-?\d+", value)][:4]
            if len(numbers) == 4:
                x, y = last
                shapes.append((layer, (x + numbers[0] / scale, y + numbers[1] / scale, x + numbers[2] / scale, y + numbers[3] / scale)))
            index = tokens.index(")", index) + 1
            continue
        if token == "POLYGON" and index + 1 < len(tokens):
            polygon_layer = tokens[index + 1]
            numbers = []
            index += 2
            while index < len(tokens) and re.fullmatch(r"[()*]|-?\d+", tokens[index]):
                if re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(int(tokens[index]) / scale)
                index += 1
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and ys:
                shapes.append((polygon_layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            if last is not None:
                half = max(width, 0.02) / 2
                shapes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                       max(x, last[0]) + half, max(y, last[1]) + half)))
            last = (x, y)
            index = close + 1
            following = tokens[index] if index < len(tokens) else "+"
            if following in vias:
                box = vias[following]["box"] or (-0.05, -0.05, 0.05, 0.05)
                for via_layer in vias[following]["layers"]:
                    shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                index += 1
            elif following not in ("(", "NEW", "+", "MASK", "RECT", "VIRTUAL"):
                unknown.add(following)
            continue
        index += 1
    return shapes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = oriented_size(master["size"], component["orientation"])
    x, y = component["at"]
    return (x, y, x + width, y + height)


def check_outline(design, failures):
    x_low, y_low, x_high, y_high = design["die"]
    aspect = (x_high - x_low) / (y_high - y_low)
    print("die %.3f x %.3f um, aspect %.3f" % (x_high - x_low, y_high - y_low, aspect))
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append("die aspect %.3f is not about %.1f" % (aspect, ASPECT))


def partition_boxes(design, masters, settings, failures):
    master = settings["partition_master"]
    slots = [tuple(float(value) for value in tcl_words(slot)) for slot in tcl_words(settings["partition_slots"])]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        number = re.search(r"(\d+)$", name)
        if not number or int(number.group(1)) >= len(slots):
            failures.append("partition %s has no slot" % name)
            continue
        pc = int(number.group(1))
        box = component_box(component, masters)
        boxes[pc] = box
        if component["orientation"] != "N":
            failures.append("partition %s is %s, not R0" % (name, ORIENTATIONS.get(component["orientation"])))
        slot = slots[pc]
        grown = (slot[0] - SLOT_TOLERANCE, slot[1] - SLOT_TOLERANCE, slot[2] + SLOT_TOLERANCE, slot[3] + SLOT_TOLERANCE)
        if not covers(grown, box):
            failures.append("partition %s at %.2f %.2f %.2f %.2f leaves slot %d (%s)" % ((name,) + box + (pc + 1, slot)))
    print("partitions: %d, in slots %s" % (len(boxes), sorted(pc + 1 for pc in boxes)))
    if len(boxes) != len(slots):
        failures.append("%d partitions for %d slots" % (len(boxes), len(slots)))
    return boxes


def check_channels(boxes, settings, failures):
    keep_out = box_setting(settings, "keep_out")
    regions = [box_setting(settings, "region_west"), box_setting(settings, "region_centre")]
    limit = float(settings["max_channel_width"])
    obstacles = [("pc%d" % pc, box) for pc, box in sorted(boxes.items())] + [("keep-out", keep_out)]
    widths = []
    for first in range(len(obstacles)):
        for second in range(first + 1, len(obstacles)):
            (name_a, a), (name_b, b) = obstacles[first], obstacles[second]
            if min(a[2], b[2]) > max(a[0], b[0]):
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            elif min(a[3], b[3]) > max(a[1], b[1]):
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gap = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
            else:
                continue
            width = min(gap[2] - gap[0], gap[3] - gap[1])
            if gap[2] <= gap[0] or gap[3] <= gap[1]:
                continue
            if any(overlaps(gap, box) for name, box in obstacles if name not in (name_a, name_b)):
                continue
            area = (gap[2] - gap[0]) * (gap[3] - gap[1])
            in_region = sum(max(0.0, min(gap[2], r[2]) - max(gap[0], r[0])) * max(0.0, min(gap[3], r[3]) - max(gap[1], r[1]))
                            for r in regions)
            if in_region > area / 2:
                continue
            widths.append("%s-%s %.2f" % (name_a, name_b, width))
            if width > limit:
                failures.append("channel between %s and %s is %.2f um wide, over %.1f" % (name_a, name_b, width, limit))
    print("channels: %s" % ", ".join(widths))


def check_keep_out(design, masters, settings, failures):
    keep_out = box_setting(settings, "keep_out")
    inside = [name for name, component in design["components"].items()
              if component["master"] in masters and overlaps(component_box(component, masters), keep_out)]
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        failures.append("masters in no LEF: %s" % " ".join(missing[:5]))
    if inside:
        failures.append("%d instances lie in the keep-out, such as %s" % (len(inside), inside[0]))
    rows = [name for name, site, x, y, width, height in design["rows"]
            if site in masters and overlaps((x, y, x + width, y + height + masters[site]["size"][1]), keep_out)]
    if rows:
        failures.append("%d rows reach into the keep-out, such as %s" % (len(rows), rows[0]))

    low_layers = ["M%d" % number for number in KEEP_OUT_LEVELS]
    shapes = [(layer, box) for layer, box in design["wires"] if level(layer) in KEEP_OUT_LEVELS and overlaps(box, keep_out)]
    shapes += [(layer, box[1:]) for pin in design["pins"].values() for box in pin["shapes"]
               for layer in [box[0]] if level(layer) in KEEP_OUT_LEVELS and overlaps(box[1:], keep_out)]
    unknown = sorted(design["unknown_vias"])
    if unknown:
        failures.append("vias of unknown layers: %s" % " ".join(unknown[:5]))
    if shapes:
        layer, box = shapes[0]
        failures.append("%d shapes on M1 to M5 lie in the keep-out, such as %s at %.2f %.2f %.2f %.2f" % ((len(shapes), layer) + box))

    if not any(kind == "placement" and covers(box, keep_out) for kind, box in design["blockages"]):
        failures.append("no placement blockage covers the keep-out")
    for layer in low_layers:
        if not any(kind == layer and covers(box, keep_out) for kind, box in design["blockages"]):
            failures.append("no %s routing blockage covers the keep-out" % layer)
    print("keep-out: %d wire shapes checked, %d below M6 inside" % (len(design["wires"]), len(shapes)))


def check_pins(design, boxes, settings, failures):
    x_low, y_low, x_high, y_high = design["die"]
    south = tcl_words(settings["pin_south_prefixes"])
    north = tcl_words(settings["pin_north_prefixes"])
    counts = {"south": 0, "north": 0, "west": 0}
    buses = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = pin["at"]
        edge = "inside"
        for side, distance in (("south", y - y_low), ("north", y_high - y), ("west", x - x_low), ("east", x_high - x)):
            if abs(distance) <= EDGE_TOLERANCE:
                edge = side
        wanted = "west"
        if any(name.startswith(prefix) for prefix in south):
            wanted = "south"
        elif any(name.startswith(prefix) for prefix in north):
            wanted = "north"
        if edge != wanted:
            failures.append("pin %s is on the %s edge, not the %s" % (name, edge, wanted))
            continue
        counts[edge] += 1
        channel = re.search(r"_pc(\d+)(\[\d+\])?$", name)
        if wanted != "west" and channel:
            box = boxes.get(int(channel.group(1)))
            if box is None:
                failures.append("pin %s belongs to no placed partition" % name)
            elif not box[0] - EDGE_TOLERANCE <= x <= box[2] + EDGE_TOLERANCE:
                failures.append("pin %s at x %.2f is not under partition pc%s" % (name, x, channel.group(1)))
        bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if bit:
            buses.setdefault(bit.group(1), []).append((int(bit.group(2)), x if edge != "west" else y))
    disordered = []
    for bus, bits in sorted(buses.items()):
        places = [place for index, place in sorted(bits)]
        steps = [later - earlier for earlier, later in zip(places, places[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            disordered.append(bus)
    if disordered:
        failures.append("%d buses are out of bit order, such as %s" % (len(disordered), disordered[0]))
    print("pins: %d south, %d north, %d west; %d buses in order" % (
        counts["south"], counts["north"], counts["west"], len(buses) - len(disordered)))


def check_macros(design, masters, settings, failures):
    places = {settings["descriptor_ram_master"]: box_setting(settings, "region_west"),
              settings["error_log_ram_master"]: box_setting(settings, "region_centre")}
    found = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK" or component["master"] == settings["partition_master"]:
            continue
        found += 1
        if component["orientation"] not in ("N", "FN"):
            failures.append("macro %s is %s, not R0 or MY" % (name, ORIENTATIONS.get(component["orientation"])))
        region = places.get(component["master"])
        if region and not covers(region, component_box(component, masters)):
            failures.append("macro %s leaves its region" % name)
    print("macros: %d" % found)
    if found != len(places):
        failures.append("%d SRAM macros, expected %d" % (found, len(places)))


def check_loop_room(design, masters, settings, failures):
    fill = set(tcl_words(settings.get("fill_cells", "")))
    centres = []
    for name, component in design["components"].items():
        if name.startswith(LOOP_REGISTERS) and component["master"] in masters:
            x1, y1, x2, y2 = component_box(component, masters)
            centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
    if not centres:
        failures.append("no issue loop register (%s) found" % ", ".join(LOOP_REGISTERS))
        return
    x = sum(centre[0] for centre in centres) / len(centres)
    y = sum(centre[1] for centre in centres) / len(centres)
    half = LOOP_WINDOW / 2
    window = (x - half, y - half, x + half, y + half)

    covered = 0.0
    for component in design["components"].values():
        if component["master"] in fill or component["master"] not in masters:
            continue
        x1, y1, x2, y2 = component_box(component, masters)
        width = min(x2, window[2]) - max(x1, window[0])
        height = min(y2, window[3]) - max(y1, window[1])
        if width > 0 and height > 0:
            covered += width * height
    density = covered / (LOOP_WINDOW * LOOP_WINDOW)
    print("issue loop: %d registers about (%.1f, %.1f), cells cover %.1f%% of the %.0f um window" %
          (len(centres), x, y, 100 * density, LOOP_WINDOW))
    if density > LOOP_DENSITY:
        failures.append("cells cover %.1f%% of the window around the issue loop, over %.0f%%" %
                        (100 * density, 100 * LOOP_DENSITY))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="settings files; a later one overrides an earlier one")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    arguments = parser.parse_args()

    failures = []
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        for key in ("partition_master", "partition_slots", "keep_out", "region_west", "region_centre",
                    "max_channel_width", "pin_south_prefixes", "pin_north_prefixes",
                    "descriptor_ram_master", "error_log_ram_master"):
            if key not in settings:
                raise ValueError("settings lack %s" % key)
        masters, vias = read_lef(arguments.lef)
        design = read_def(arguments.def_file, vias)
        check_outline(design, failures)
        boxes = partition_boxes(design, masters, settings, failures)
        check_channels(boxes, settings, failures)
        check_keep_out(design, masters, settings, failures)
        check_pins(design, boxes, settings, failures)
        check_macros(design, masters, settings, failures)
        check_loop_room(design, masters, settings, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append("cannot check: %s" % error)

    for failure in failures:
        print("FAIL %s" % failure)
    print("top floorplan check %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
