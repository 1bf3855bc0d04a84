#!/usr/bin/env python3
"""Copies of a routed partition netlist with one fault each, for the own checks to reject."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reset_state  # noqa: E402
import scan_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance statement in the netlist text."""
    written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    match = re.search(r"\n\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def escaped(net):
    return "\\" + net + " " if re.search(r"[^A-Za-z0-9_\[\]]", net) or "." in net else net


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()])*\)", f".{pin}({escaped(net)})", statement)
    if count != 1:
        raise SystemExit(f"{name}: pin {pin} not found once")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kamnik_channel")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    module = scan_chains.read_netlist(args.netlist)[args.top]
    level = scan_chains.Level(module, {})
    chains = scan_chains.trace(level, {})
    first = chains[0]["flops"][len(chains[0]["flops"]) // 2]
    second = chains[1]["flops"][len(chains[1]["flops"]) // 2]
    with open(args.netlist) as handle:
        text = handle.read()

    # The middle flop of chain 0 takes its own D net as SI, the middle flops of both chains trade SI
    # nets, and the first of them has SE on cmd_row_valid, which is low in shift mode, so it captures
    # D instead of shifting.
    faults = {
        "cut": reconnect(text, first, "SI", level.pins[first]["D"]),
        "swap": reconnect(reconnect(text, first, "SI", level.pins[second]["SI"]), second, "SI",
                          level.pins[first]["SI"]),
        "enable": reconnect(text, first, "SE", "cmd_row_valid"),
    }
    # The first flop with a reset takes its own QN as D, so it stays unknown through the reset.
    registers = reset_state.flops(module)
    reset = next(name for name in registers if reset_state.RESET_MARK.search(name))
    faults["noreset"] = reconnect(text, reset, "D", level.pins[reset]["QN"])
    os.makedirs(args.out, exist_ok=True)
    for fault, faulty in faults.items():
        with open(os.path.join(args.out, f"{fault}.v"), "w") as handle:
            handle.write(faulty)
    print(f"scan faults on {first} (chain 0) and {second} (chain 1), reset fault on {reset}, in {args.out}")


if __name__ == "__main__":
    main()
