#!/usr/bin/env python3
"""Slack, data delay and routed top-level wire of the issue loop's worst setup paths, per partition and side."""

import argparse
import re
import sys

SUMMARY = re.compile(r"^loop (\w+) (command|event) (u_channel\d) (\S+) setup slack (-?[\d.]+) data (-?[\d.]+) "
                     r"from (\S+) to (\S+)$")
PATH_PIN = re.compile(r"^\s+(?:\d+\s+)?(?:[\d.]+\s+)*[\d.]+\s+[\d.]+ [v^] (\S+) \(")


def fail(message):
    sys.exit("loop_wire_length: " + message)


def read_def_nets(path):
    """Routed length in um and the (instance, pin) list of every net."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets_section:
        fail(f"{path}: no UNITS or NETS section")
    scale = float(units.group(1))
    pins = {}
    lengths = {}
    for block in nets_section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        name = head.group(1)
        length = 0.0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        lengths[name] = length / scale
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
            pins[(inst.replace("\\", ""), pin)] = name
    return pins, lengths


def path_blocks(path):
    """The pins of each path in a report_checks file, in order, keyed by its start and end."""
    blocks = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "pins": []}
            blocks.append(current)
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split()[1]
        elif current is not None and "data arrival time" in line:
            current["done"] = True
        elif current is not None and not current.get("done"):
            match = PATH_PIN.match(line)
            if match:
                current["pins"].append(match.group(1))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="flat timing report with the loop lines")
    parser.add_argument("--paths", required=True, help="flat timing loop path report")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    args = parser.parse_args()

    pins, lengths = read_def_nets(args.def_file)
    blocks = path_blocks(args.paths)
    rows = []
    for line in open(args.summary):
        match = SUMMARY.match(line.strip())
        if not match:
            continue
        mode, kind, inst, bus, slack, data, start, end = match.groups()
        start_inst = start.rsplit("/", 1)[0]
        block = next((b for b in blocks if b["start"].startswith(start_inst) and b.get("end", "").startswith(end.rsplit("/", 1)[0])), None)
        if block is None:
            fail(f"no path from {start} to {end} in {args.paths}")
        nets = []
        for pin in block["pins"]:
            if pin.startswith("u_channel") and "/" in pin.split("/", 1)[1] or "/" not in pin:
                continue
            inst_name, pin_name = pin.rsplit("/", 1)
            net = pins.get((inst_name, pin_name))
            if net and net not in nets:
                nets.append(net)
        if not nets:
            fail(f"no top-level net on the path from {start}")
        rows.append((inst, kind, bus, float(slack), float(data), sum(lengths[net] for net in nets), len(nets)))
    if not rows:
        fail(f"{args.summary}: no loop setup line")
    print("%-10s %-8s %-18s %9s %9s %11s %5s" % ("partition", "side", "pins", "slack ps", "data ps", "top wire um", "nets"))
    for inst, kind, bus, slack, data, wire, count in rows:
        print("%-10s %-8s %-18s %9.1f %9.1f %11.1f %5d" % (inst, kind, bus, slack, data, wire, count))


if __name__ == "__main__":
    main()
