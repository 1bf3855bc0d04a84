#!/usr/bin/env python3
"""Holds an ECO to its limit of cells added and moved in all, from sign-off's [frozen] figures."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the revision's sign-off report.json")
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco cells: cannot read the figures of {args.report}: {error}")
    missing = [name for name in ("cells_added", "cells_moved") if name not in figures]
    if missing:
        sys.exit(f"eco cells: {args.report} has no {' or '.join(missing)} (no frozen check ran)")
    added = int(figures["cells_added"])
    moved = int(figures["cells_moved"])
    total = added + moved
    print(f"eco cells: {added} added and {moved} moved, {total} in all (at most {args.limit})")
    if total > args.limit:
        sys.exit(f"fail: {total} cells added and moved, over {args.limit}")


if __name__ == "__main__":
    main()
