#!/usr/bin/env python3
"""Share of SLVT cells in the whole block: the top's cells and every placed copy of each partition."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    """Cells by flavour, and the instances of other masters (macros, partitions)"""
    flavours = {}
    others = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return flavours, others
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                flavours[flavour.group(1)] = flavours.get(flavour.group(1), 0) + 1
            else:
                others[master] = others.get(master, 0) + 1
    raise ValueError("%s has no complete COMPONENTS section" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block's DEF, counted once for each of its instances in the top")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of the cells")
    args = parser.parse_args()

    failures = []
    try:
        total, instances = count(args.top)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        print("VT SHARE FAIL")
        return 1
    print("top: %s" % ", ".join("%s %d" % item for item in sorted(total.items())))
    for entry in args.block:
        master, _, path = entry.partition("=")
        copies = instances.get(master, 0)
        if not copies:
            failures.append("the top has no instance of %s" % master)
            continue
        try:
            flavours, _ = count(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        print("%s x %d: %s" % (master, copies, ", ".join("%s %d" % item for item in sorted(flavours.items()))))
        for flavour, number in flavours.items():
            total[flavour] = total.get(flavour, 0) + copies * number
    cells = sum(total.values())
    if not cells:
        failures.append("no standard cells found")
    else:
        share = 100.0 * total.get("SL", 0) / cells
        print("SLVT %d of %d cells, %.2f %% (at most %.0f)" % (total.get("SL", 0), cells, share, args.limit))
        if share > args.limit:
            failures.append("SLVT share %.2f %% is over %.0f %%" % (share, args.limit))
    for failure in failures:
        print("FAIL " + failure)
    print("VT SHARE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
