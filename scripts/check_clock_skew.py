#!/usr/bin/env python3
"""Judge the skew within clk across the hierarchy from the flat sessions' sink reports."""

import argparse
import re
import sys
from pathlib import Path

SPECIFICATION_LIMIT_PS = 100.0

NUMBER = r"(-?\d+(?:\.\d+)?)"
SINKS = re.compile(r"sinks (\S+) clk (\d+) register (\d+) gate (\d+) macro (\d+) other (\d+) unclocked (\d+)$")
ARRIVAL = re.compile(rf"arrival (\S+) (\S+) sinks (\d+) mean {NUMBER} min {NUMBER} max {NUMBER} spread {NUMBER} ps "
                     r"min_at (\S+) max_at (\S+)$")
PAIR_LINES = {
    "source": re.compile(rf"\s*{NUMBER} source latency (\S+) [\^v]$"),
    "target": re.compile(rf"\s*{NUMBER} target latency (\S+) [\^v]$"),
    "uncertainty": re.compile(rf"\s*{NUMBER} clock uncertainty$"),
    "crpr": re.compile(rf"\s*{NUMBER} CRPR$"),
    "total": re.compile(rf"\s*{NUMBER} (setup|hold) skew$"),
}


class ReportError(Exception):
    pass


def parse(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    report = {"path": path, "sinks": {}, "unclocked": [], "arrival": {}, "pairs": {}}
    block = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if block is not None:
            match = re.match(r"end pairs (\S+) (setup|hold)$", line)
            if match:
                if (match[1], match[2]) != block["key"]:
                    raise ReportError(f"{where}: end of {match[1]} {match[2]} inside {block['key']}")
                missing = [name for name in PAIR_LINES if name not in block]
                if missing:
                    raise ReportError(f"{where}: report_clock_skew for {block['key']} has no {', '.join(missing)} line")
                report["pairs"][block["key"]] = block
                block = None
                continue
            if line.strip() in ("Clock clk", "") or re.fullmatch(r"-+", line.strip()):
                continue
            if "No launch/capture paths found" in line:
                raise ReportError(f"{where}: report_clock_skew found no launch and capture pair for {block['key']}")
            for name, pattern in PAIR_LINES.items():
                match = pattern.match(line)
                if match:
                    block[name] = match.groups()
                    break
            else:
                raise ReportError(f"{where}: unparsed line in report_clock_skew: {line}")
            continue
        match = re.match(r"corner (\S+)$", line)
        if match:
            report["corner"] = match[1]
            continue
        match = SINKS.match(line)
        if match:
            mode = match[1]
            counts = [int(value) for value in match.groups()[1:]]
            report["sinks"][mode] = dict(zip(("clk", "register", "gate", "macro", "other", "unclocked"), counts))
            continue
        match = re.match(r"unclocked (\S+) (\S+)$", line)
        if match:
            report["unclocked"].append((match[1], match[2]))
            continue
        match = ARRIVAL.match(line)
        if match:
            mode, group, count, mean, low, high, spread, low_at, high_at = match.groups()
            report["arrival"][(mode, group)] = {"sinks": int(count), "mean": float(mean), "min": float(low),
                                                "max": float(high), "spread": float(spread),
                                                "min_at": low_at, "max_at": high_at}
            continue
        match = re.match(r"begin pairs (\S+) (setup|hold)$", line)
        if match:
            block = {"key": (match[1], match[2])}
            continue
        raise ReportError(f"{where}: unparsed line: {line}")
    if block is not None:
        raise ReportError(f"{path}: report_clock_skew for {block['key']} is cut off")
    if "corner" not in report:
        raise ReportError(f"{path}: no corner line")
    return report


def judge(report, modes, limit, problems):
    corner = report["corner"]
    for mode in modes:
        sinks = report["sinks"].get(mode)
        if sinks is None:
            problems.append(f"{corner}: no sink count for mode {mode}")
            continue
        if sinks["register"] == 0:
            problems.append(f"{corner} {mode}: clk reaches no register")
        if sinks["unclocked"]:
            problems.append(f"{corner} {mode}: {sinks['unclocked']} clock pins that no clock reaches")
        if sinks["clk"] != sinks["register"] + sinks["gate"] + sinks["macro"]:
            problems.append(f"{corner} {mode}: sink counts do not add up")
        print(f"corner {corner} {mode}: {sinks['clk']} clk sinks ({sinks['register']} registers, "
              f"{sinks['gate']} clock gates, {sinks['macro']} SRAM pins), {sinks['other']} on other clocks")

        everything = report["arrival"].get((mode, "all"))
        if everything is None:
            problems.append(f"{corner} {mode}: no arrival spread over all sinks")
        elif everything["sinks"] != sinks["clk"]:
            problems.append(f"{corner} {mode}: the spread covers {everything['sinks']} of {sinks['clk']} sinks")
        for (arrival_mode, group), figures in sorted(report["arrival"].items()):
            if arrival_mode != mode:
                continue
            print(f"  {group:10s} {figures['sinks']:6d} sinks  arrival {figures['min']:6.1f} to {figures['max']:6.1f} ps"
                  f"  spread {figures['spread']:6.1f} ps  (earliest {figures['min_at']}, latest {figures['max_at']})")
        # The judged spread is that of the registers and SRAM clock pins, the sinks that capture data.
        # A clock gate's pin lies upstream of the registers it gates by design, and its enable is
        # timed as a gating check, so the gates are shown and not judged.
        groups = [report["arrival"].get((mode, group)) for group in ("register", "macro")]
        if None in groups:
            problems.append(f"{corner} {mode}: no arrival spread for the registers or the SRAM pins")
        else:
            earliest = min(groups, key=lambda figures: figures["min"])
            latest = max(groups, key=lambda figures: figures["max"])
            spread = latest["max"] - earliest["min"]
            print(f"  judged     {groups[0]['sinks'] + groups[1]['sinks']:6d} sinks  spread {spread:6.1f} ps"
                  f" over the registers and SRAM pins (limit {limit:.0f})")
            if spread > limit:
                problems.append(f"{corner} {mode}: register and SRAM clock arrivals spread over {spread:.1f} ps "
                                f"({earliest['min_at']} to {latest['max_at']}), limit {limit:.0f}")

        for side in ("setup", "hold"):
            pair = report["pairs"].get((mode, side))
            if pair is None:
                problems.append(f"{corner} {mode}: no report_clock_skew for {side}")
                continue
            source, launch = float(pair["source"][0]), pair["source"][1]
            target, capture = float(pair["target"][0]), pair["target"][1]
            uncertainty = float(pair["uncertainty"][0])
            crpr = float(pair["crpr"][0])
            total = float(pair["total"][0])
            if abs(source + target + uncertainty + crpr - total) > 0.02:
                problems.append(f"{corner} {mode} {side}: report_clock_skew terms do not add up to {total}")
            print(f"  worst {side} pair {total:7.1f} ps as report_clock_skew gives it "
                  f"({source + target + crpr:.1f} ps without the {abs(uncertainty):.0f} ps uncertainty): {launch} -> {capture}")
            # Shown only: the worst pair may end at a clock gate's pin (a gating check), and it
            # counts the uncertainty, which is a margin of its own.


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--reports", nargs="+", type=Path, required=True)
    parser.add_argument("--limit-ps", type=float, default=SPECIFICATION_LIMIT_PS)
    args = parser.parse_args()
    if args.limit_ps > SPECIFICATION_LIMIT_PS:
        print(f"CLOCK SKEW FAIL: a limit of {args.limit_ps:g} ps is looser than the specification's "
              f"{SPECIFICATION_LIMIT_PS:g} ps")
        return 1

    try:
        reports = [parse(path) for path in args.reports]
    except ReportError as error:
        print(f"CLOCK SKEW FAIL: {error}")
        return 1
    problems = []
    corners = [report["corner"] for report in reports]
    for corner in args.corners:
        if corner not in corners:
            problems.append(f"no report for corner {corner}")
    if len(set(corners)) != len(corners):
        problems.append("a corner is reported twice")
    for report in reports:
        judge(report, args.modes, args.limit_ps, problems)

    for problem in problems:
        print(f"fail: {problem}")
    if problems:
        print(f"CLOCK SKEW FAIL: {len(problems)} problems, limit {args.limit_ps:g} ps")
        return 1
    print(f"CLOCK SKEW PASS: limit {args.limit_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
