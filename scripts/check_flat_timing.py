#!/usr/bin/env python3
"""Judge the flat timing reports of the top with its partitions (flow/flat_timing.tcl)."""

import argparse
import re
import sys
from pathlib import Path

EVENT_BUSES = ("evt_slot_free", "evt_row_done", "evt_drain_ready", "evt_fill_ready")
SCHEDULER = "u_engine."
LOOP_MODE = "func"

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "corner": re.compile(r"corner (\S+)$"),
    "partitions": re.compile(r"partitions (\d+)((?: \S+)*)$"),
    "annotation": re.compile(r"annotation unannotated (\d+) loaded (\d+) partial (\d+)$"),
    "unannotated_loaded": re.compile(r"unannotated_loaded (\S+)$"),
    "period": re.compile(rf"period (\S+) clk {NUMBER} ps$"),
    "slack": re.compile(rf"slack (\S+) setup {NUMBER} hold {NUMBER} ps$"),
    "failing": re.compile(r"failing (\S+) (setup|hold) (\d+)$"),
    "failing_group": re.compile(rf"failing_group (\S+) (setup|hold) (top|partition) to (top|partition) (\d+) worst {NUMBER} ps$"),
    "unconstrained": re.compile(r"unconstrained (\S+) (\d+)$"),
    "endpoint": re.compile(r"endpoint (\S+) (\S+)( unloaded)?$"),
    "loop": re.compile(rf"loop (\S+) (command|event) (\S+) (\S+) (setup|hold) slack {NUMBER} data {NUMBER} from (\S+) to (\S+)$"),
}


class ReportError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    return lines


def parse_report(path):
    report = {"path": path, "partitions": [], "loaded": [], "period": {}, "slack": {}, "failing": {},
              "groups": [], "unconstrained": {}, "endpoints": [], "loops": []}
    for number, line in enumerate(read_lines(path), 1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        fields = match.groups()
        if kind == "corner":
            report["corner"] = fields[0]
        elif kind == "partitions":
            report["partitions"] = fields[1].split()
            if len(report["partitions"]) != int(fields[0]):
                raise ReportError(f"{path}:{number}: {fields[0]} partitions counted, {len(report['partitions'])} named")
        elif kind == "annotation":
            report["annotation"] = tuple(int(value) for value in fields)
        elif kind == "unannotated_loaded":
            report["loaded"].append(fields[0])
        elif kind == "period":
            report["period"][fields[0]] = float(fields[1])
        elif kind == "slack":
            report["slack"][fields[0]] = (float(fields[1]), float(fields[2]))
        elif kind == "failing":
            report["failing"][(fields[0], fields[1])] = int(fields[2])
        elif kind == "failing_group":
            report["groups"].append((fields[0], fields[1], fields[2], fields[3], int(fields[4]), float(fields[5])))
        elif kind == "unconstrained":
            report["unconstrained"][fields[0]] = int(fields[1])
        elif kind == "endpoint":
            report["endpoints"].append((fields[0], fields[1], bool(fields[2])))
        elif kind == "loop":
            mode, direction, inst, pins, check, slack, data, start, end = fields
            report["loops"].append({"mode": mode, "direction": direction, "inst": inst, "pins": pins,
                                    "check": check, "slack": float(slack), "data": float(data),
                                    "start": start, "end": end})
    for key in ("corner", "annotation"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    return report


def parse_level(path):
    """{mode: set of endpoints} that a level's own constraints leave unconstrained."""
    counts, endpoints = {}, {}
    for number, line in enumerate(read_lines(path), 1):
        match = re.match(r"mode (\S+) unconstrained (\d+)$", line)
        if match:
            counts[match[1]] = int(match[2])
            endpoints.setdefault(match[1], set())
            continue
        match = re.match(r"endpoint (\S+) (\S+)$", line)
        if match:
            endpoints.setdefault(match[1], set()).add(match[2])
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {line}")
    for mode, count in counts.items():
        if count != len(endpoints[mode]):
            raise ReportError(f"{path}: mode {mode} counts {count} endpoints and lists {len(endpoints[mode])}")
    return counts, endpoints


def judge(report, modes, partition_level, top_level, problems):
    corner = report["corner"]
    name = report["path"]

    if not report["partitions"]:
        problems.append(f"{name}: no partition instances")
    unannotated, loaded, partial = report["annotation"]
    if loaded or partial or report["loaded"]:
        problems.append(f"{name}: {loaded} loaded drivers and {partial} partly annotated drivers without parasitics")

    for mode in modes:
        for key, label in (("period", "clock period"), ("slack", "slack"), ("unconstrained", "unconstrained count")):
            if mode not in report[key]:
                problems.append(f"{name}: no {label} for mode {mode}")
        for check in ("setup", "hold"):
            if (mode, check) not in report["failing"]:
                problems.append(f"{name}: no failing-endpoint count for {mode} {check}")
        if mode in report["slack"]:
            setup, hold = report["slack"][mode]
            if setup < 0:
                problems.append(f"{corner} {mode}: setup slack {setup:.1f} ps")
            if hold < 0:
                problems.append(f"{corner} {mode}: hold slack {hold:.1f} ps")
        for check in ("setup", "hold"):
            count = report["failing"].get((mode, check), 0)
            grouped = sum(group[4] for group in report["groups"] if group[:2] == (mode, check))
            if count != grouped:
                problems.append(f"{corner} {mode} {check}: {count} failing endpoints, {grouped} in the groups")

    # Unconstrained endpoints that a level's own constraints constrain
    listed = {}
    for mode, pin, unloaded in report["endpoints"]:
        listed[mode] = listed.get(mode, 0) + 1
        if unloaded:
            continue
        head, _, rest = pin.partition("/")
        if rest and head in report["partitions"]:
            level, inner, label = partition_level, rest, "the partition"
        else:
            level, inner, label = top_level, pin, "the top"
        if mode not in level[0]:
            problems.append(f"{name}: no unconstrained list of {label} for mode {mode}")
        elif inner not in level[1][mode]:
            problems.append(f"{corner} {mode}: {pin} is unconstrained flat, but {label}'s own constraints time it")
    for mode, count in report["unconstrained"].items():
        if listed.get(mode, 0) != count:
            problems.append(f"{name}: mode {mode} counts {count} unconstrained endpoints and lists {listed.get(mode, 0)}")

    # Issue loop
    loops = {(loop["mode"], loop["direction"], loop["inst"], loop["pins"], loop["check"]): loop for loop in report["loops"]}
    for inst in report["partitions"]:
        wanted = [("command", "cmd_*")] + [("event", bus + "*") for bus in EVENT_BUSES]
        for direction, pins in wanted:
            for check in ("setup", "hold"):
                loop = loops.get((LOOP_MODE, direction, inst, pins, check))
                if loop is None:
                    problems.append(f"{name}: no {check} path of the issue loop through {inst}/{pins}")
                    continue
                if loop["slack"] < 0:
                    problems.append(f"{corner}: issue loop {inst}/{pins} {check} slack {loop['slack']:.1f} ps")
                if direction == "command":
                    right = loop["start"].startswith(SCHEDULER) and loop["end"].startswith(inst + "/")
                else:
                    right = loop["start"].startswith(inst + "/") and loop["end"].startswith(SCHEDULER)
                if not right:
                    problems.append(f"{corner}: the worst {check} path through {inst}/{pins} runs from "
                                    f"{loop['start']} to {loop['end']}, not between the scheduler and the partition")


def summary(report, modes):
    corner = report["corner"]
    unannotated, loaded, partial = report["annotation"]
    print(f"corner {corner}: {len(report['partitions'])} partitions, {unannotated} drivers without parasitics "
          f"({loaded} of them loaded, {partial} partly annotated)")
    for mode in modes:
        if mode not in report["slack"]:
            continue
        setup, hold = report["slack"][mode]
        print(f"  {mode:6s} setup {setup:8.1f} ps ({report['failing'].get((mode, 'setup'), '?')} failing)"
              f"   hold {hold:7.1f} ps ({report['failing'].get((mode, 'hold'), '?')} failing)"
              f"   unconstrained {report['unconstrained'].get(mode, '?')}")
        for group in report["groups"]:
            if group[0] == mode:
                print(f"         {group[1]} misses from {group[2]} to {group[3]}: {group[4]}, worst {group[5]:.1f} ps")
    period = report["period"].get(LOOP_MODE)
    if report["loops"]:
        print(f"  issue loop in {LOOP_MODE} (one cycle of {period} ps):")
        for loop in sorted(report["loops"], key=lambda item: (item["inst"], item["direction"], item["pins"], item["check"])):
            print(f"    {loop['inst']:10s} {loop['direction']:7s} {loop['pins']:17s} {loop['check']:5s} "
                  f"slack {loop['slack']:7.1f} ps  data {loop['data']:6.1f} ps  {loop['start']} -> {loop['end']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--reports", nargs="+", type=Path, required=True)
    parser.add_argument("--partition-endpoints", type=Path, required=True,
                        help="the partition's unconstrained endpoints under its own constraints")
    parser.add_argument("--top-endpoints", type=Path, required=True,
                        help="the top's unconstrained endpoints under its own constraints")
    args = parser.parse_args()

    problems = []
    try:
        partition_level = parse_level(args.partition_endpoints)
        top_level = parse_level(args.top_endpoints)
        reports = [parse_report(path) for path in args.reports]
    except ReportError as error:
        print(f"FLAT TIMING FAIL: {error}")
        return 1
    for counts, label in ((partition_level[0], "partition"), (top_level[0], "top")):
        for mode in args.modes:
            if mode not in counts:
                problems.append(f"the {label}'s unconstrained list has no mode {mode}")

    by_corner = {}
    for report in reports:
        if report["corner"] in by_corner:
            problems.append(f"corner {report['corner']} reported twice")
        by_corner[report["corner"]] = report
    for corner in args.corners:
        if corner not in by_corner:
            problems.append(f"no report for corner {corner}")
    for report in reports:
        summary(report, args.modes)
        judge(report, args.modes, partition_level, top_level, problems)

    if problems:
        for problem in problems[:50]:
            print(f"fail: {problem}")
        if len(problems) > 50:
            print(f"fail: and {len(problems) - 50} more")
        print(f"FLAT TIMING FAIL: {len(problems)} problems")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
