#!/usr/bin/env python3
"""Holds a placed partition to its floorplan and scan targets."""

import argparse
import re
import sys

EDGE_TOLERANCE = 0.5
UTILIZATION_POINTS = 3.0
ASPECT_TOLERANCE = 0.1
ORIENTATIONS = {"N": "R0", "FN": "MY"}


def read_settings(path):
    """Reads the plain 'set name value' lines of a layout settings file."""
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.MULTILINE):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Master sizes, classes and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "site": words[0] == "SITE"}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(text, section):
    """The ';'-terminated statements of one DEF section."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.MULTILINE | re.DOTALL)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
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
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        design["rows"].append((match.group(1), x / scale, y / scale, count_x * step_x / scale, count_y, step_y / scale))

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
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
    for statement in statements(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "net": net.group(1) if net else None,
        }

    design["nets"] = {}
    for statement in statements(text, "NETS"):
        words = statement.split()
        head = statement.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)

    design["layers"] = set(re.findall(r"\b(M\d+)\b", " ".join(
        re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;.*?^END (?:SPECIALNETS|NETS)", text, re.MULTILINE | re.DOTALL))))
    design["layers"] |= {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    return design


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check_area(design, masters, settings, failures):
    boxes = []
    for site, x, y, width, count, step in design["rows"]:
        if site not in masters:
            failures.append("row site %s is in no LEF" % site)
            return
        height = masters[site]["size"][1]
        boxes.append((x, y, x + width, y + max(count - 1, 0) * step + height))
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.append("component %s: master %s is in no LEF" % (name, component["master"]))
            continue
        width, height = master["size"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        # Fill covers what is left of the rows, so a routed DEF is counted without it.
        if component["master"].startswith("FILLER"):
            continue
        cell_area += width * height
        if master["class"] == "BLOCK":
            x, y = component["at"]
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        failures.append("no rows and no macros: the core cannot be found")
        return
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    utilization = cell_area / (core_width * core_height)
    target = float(settings["core_utilization"])
    aspect = core_height / core_width
    target_aspect = float(settings["core_aspect"])
    print("core %.3f x %.3f um, utilization %.3f, aspect %.3f" % (core_width, core_height, utilization, aspect))
    if abs(utilization - target) * 100 > UTILIZATION_POINTS:
        failures.append("utilization %.3f is more than %.0f points from %.2f" % (utilization, UTILIZATION_POINTS, target))
    if abs(aspect - target_aspect) > ASPECT_TOLERANCE * target_aspect:
        failures.append("core aspect %.3f is not near %.2f" % (aspect, target_aspect))


def check_pins(design, settings, failures):
    x_low, y_low, x_high, y_high = design["die"]
    west_from = y_low + float(settings["west_pins_from"]) * (y_high - y_low)
    vertical = set(settings["pin_vertical_layers"])
    horizontal = set(settings["pin_horizontal_layers"])
    counts = {"south": 0, "north": 0, "west": 0}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = pin["at"]
        if abs(y - y_low) <= EDGE_TOLERANCE:
            edge = "south"
        elif abs(y - y_high) <= EDGE_TOLERANCE:
            edge = "north"
        elif abs(x - x_low) <= EDGE_TOLERANCE:
            edge = "west"
        elif abs(x - x_high) <= EDGE_TOLERANCE:
            edge = "east"
        else:
            edge = "inside"
        wanted = "west"
        if any(name.startswith(prefix) for prefix in settings["pin_south_prefixes"]):
            wanted = "south"
        elif any(name.startswith(prefix) for prefix in settings["pin_north_prefixes"]):
            wanted = "north"
        if edge != wanted:
            failures.append("pin %s is on the %s edge, not the %s" % (name, edge, wanted))
            continue
        counts[edge] += 1
        layers = horizontal if edge == "west" else vertical
        if pin["layer"] not in layers:
            failures.append("pin %s is on %s, not on %s" % (name, pin["layer"], " or ".join(sorted(layers))))
        if edge == "west" and y < west_from:
            failures.append("pin %s is at y %.2f, south of the northern part (from %.2f)" % (name, y, west_from))
    print("pins: %d south, %d north, %d west" % (counts["south"], counts["north"], counts["west"]))


def check_macros(design, masters, failures):
    x_low, _, x_high, _ = design["die"]
    middle = (x_low + x_high) / 2
    found = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        found += 1
        orientation = ORIENTATIONS.get(component["orientation"])
        if orientation is None:
            failures.append("macro %s has orientation %s, not R0 or MY" % (name, component["orientation"]))
            continue
        centre = component["at"][0] + master["size"][0] / 2
        side = "west" if centre < middle else "east"
        if (side == "west") != (orientation == "MY"):
            failures.append("macro %s in the %s column is %s, so its pins face away from the centre" % (name, side, orientation))
    print("macros: %d" % found)
    if not found:
        failures.append("no macro found")


def check_layers(design, settings, failures):
    top = layer_level(settings["top_routing_layer"])
    signal_top = layer_level(str(settings["signal_layers"]).split("-")[-1])
    if top is None or signal_top is None:
        failures.append("the settings name no top routing layer")
        return
    if top > 6 or signal_top > top:
        failures.append("the settings route up to M%d, above M6" % max(top, signal_top))
    above = sorted(layer for layer in design["layers"] if (layer_level(layer) or 0) > top)
    if above:
        failures.append("the layout uses %s, above %s" % (" ".join(above), settings["top_routing_layer"]))


def check_scan(design, masters, settings, failures):
    pin_of = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            pin_of[(component, pin)] = net
            if component != "PIN":
                loads.setdefault(net, []).append((component, pin))

    def signal_pins(component, direction):
        master = masters[design["components"][component]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in masters.get(component["master"], {"pins": {}})["pins"]}

    def single(component):
        return (component in design["components"] and component not in scan_flops
                and len(signal_pins(component, "INPUT")) == 1 and len(signal_pins(component, "OUTPUT")) == 1)

    def downstream(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        scan_inputs, ports, nets = [], [], [net]
        for net in nets:
            ports += [pin for component, pin in design["nets"].get(net, []) if component == "PIN"]
            for component, pin in loads.get(net, []):
                if pin == "SI" and component in scan_flops:
                    scan_inputs.append(component)
                elif single(component) and pin in signal_pins(component, "INPUT") and len(nets) < 4096:
                    following = pin_of.get((component, signal_pins(component, "OUTPUT")[0]))
                    if following and following not in nets:
                        nets.append(following)
        return scan_inputs, ports

    def follow(net):
        """The one scan input that a net feeds; None where it feeds none."""
        scan_inputs, ports = downstream(net)
        if len(scan_inputs) > 1:
            failures.append("net %s feeds %d scan inputs" % (net, len(scan_inputs)))
            return None
        return scan_inputs[0] if scan_inputs else None

    def reaches_port(net, port):
        return port in downstream(net)[1]

    def driven_by_port(net, port):
        """Walks back from a net through buffers and inverters to the port."""
        for step in range(64):
            terminals = design["nets"].get(net, [])
            if ("PIN", port) in terminals:
                return True
            drivers = [component for component, pin in terminals
                       if component != "PIN" and pin in signal_pins(component, "OUTPUT")]
            if len(drivers) != 1 or not single(drivers[0]):
                return False
            net = pin_of.get((drivers[0], signal_pins(drivers[0], "INPUT")[0]))
        return False

    chains = int(settings["scan_chains"])
    endings = settings["synchronizer_first_stages"]
    if isinstance(endings, str):
        endings = [endings]
    seen = set()
    lengths = []
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        pin = design["pins"].get(port)
        if pin is None or pin["net"] is None:
            failures.append("chain %d: no net on %s" % (chain, port))
            continue
        flop = follow(pin["net"])
        members = []
        while flop is not None:
            if flop in seen:
                failures.append("chain %d: %s is met twice" % (chain, flop))
                break
            seen.add(flop)
            members.append(flop)
            output = signal_pins(flop, "OUTPUT")
            net = pin_of.get((flop, output[0])) if output else None
            if net is None:
                failures.append("chain %d stops at %s, whose output is open" % (chain, flop))
                break
            following = follow(net)
            if following is None:
                if not reaches_port(net, "scan_out[%d]" % chain):
                    failures.append("chain %d ends at %s without reaching scan_out[%d]" % (chain, flop, chain))
                break
            flop = following
        lengths.append(len(members))
        if members:
            last = members[-1].replace("\\", "")
            if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), last) for pattern in endings):
                failures.append("chain %d ends on %s, the first stage of a synchronizer" % (chain, last))
        else:
            failures.append("chain %d is empty" % chain)
    missing = scan_flops - seen
    if missing:
        failures.append("%d scan flip-flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append("chains are not balanced: %s" % lengths)
    print("scan chains: %s flip-flops" % lengths)

    enable = design["pins"].get("scan_en", {}).get("net")
    unreached = [flop for flop in sorted(scan_flops)
                 if not enable or not driven_by_port(pin_of.get((flop, "SE")), "scan_en")]
    if unreached:
        failures.append("%d scan enables do not reach scan_en, such as %s" % (len(unreached), unreached[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="settings files; a later one overrides an earlier one")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        for key in ("core_utilization", "core_aspect", "west_pins_from", "pin_south_prefixes",
                    "pin_north_prefixes", "pin_vertical_layers", "pin_horizontal_layers",
                    "top_routing_layer", "signal_layers", "scan_chains", "synchronizer_first_stages"):
            if key not in settings:
                raise ValueError("settings lack %s" % key)
        check_area(design, masters, settings, failures)
        check_pins(design, settings, failures)
        check_macros(design, masters, failures)
        check_layers(design, settings, failures)
        check_scan(design, masters, settings, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append("cannot check: %s" % error)

    for failure in failures:
        print("FAIL %s" % failure)
    print("floorplan check %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
