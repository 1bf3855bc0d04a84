#!/usr/bin/env python3
"""Sum of the static IR drops of the two levels, rail by rail, against the block's limit.

The partition's drop is measured from its M6 pins and the top's from the bumps to those pins, so the
drop that a partition cell sees is their sum. Each level's figure is read from its sign-off report.
"""

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("%s has no ir check" % path)
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError("%s: cannot read the drop in %r" % (path, item.get("text")))
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError("%s: the ir check gives no drop per rail" % path)
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply per rail")
    parser.add_argument("--rails", default="VDD,VSS")
    args = parser.parse_args()

    failures = []
    total = {}
    names = []
    for path in args.reports:
        try:
            name, drops = rail_drops(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if name in names:
            failures.append("%s is given twice" % name)
        names.append(name)
        for rail in args.rails.split(","):
            if rail not in drops:
                failures.append("%s: no drop for %s" % (name, rail))
                continue
            print("%-16s %s %.3f %%" % (name, rail, drops[rail]))
            total[rail] = total.get(rail, 0.0) + drops[rail]
    for rail, value in sorted(total.items()):
        print("%-16s %s %.3f %% (at most %.1f)" % ("sum", rail, value, args.limit))
        if value > args.limit:
            failures.append("%s drops %.3f %% over both levels, over %.1f %%" % (rail, value, args.limit))
    if len(args.reports) < 2:
        failures.append("the sum needs the reports of both levels")
    for failure in failures:
        print("FAIL " + failure)
    print("IR SUM " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
