#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some top-level outputs turned into plain wires."""

import argparse
import re
import sys


def drop_outputs(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.MULTILINE)
    if not start:
        raise ValueError("no module %s" % top)
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    if end < 0 or header_end < 0 or header_end > end:
        raise ValueError("module %s has no port list" % top)

    # Port list
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("not ports of %s: %s" % (top, " ".join(missing)))
    kept = [name for name in names if name not in ports]
    header = text[start.start():start.end()] + ",\n    ".join(kept)

    # Declarations
    body = text[header_end:end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.MULTILINE)
        body, count = pattern.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            raise ValueError("no output declaration of %s" % port)
    return text[:start.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output to drop (repeat)")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = drop_outputs(text, args.top, args.port)
    except ValueError as error:
        sys.exit("%s: %s" % (args.netlist, error))
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
