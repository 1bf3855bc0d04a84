#!/usr/bin/env python3
"""The reset bench's check of the registers of a routed netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

# Synthesis names a register that it built with a synchronous reset $_SDFF_... or $_SDFFE_.... Those
# hold control state and must be known in reset; the others are only counted. At the top, the
# partitions' registers are listed under each partition instance.
RESET_MARK = re.compile(r"\$_SDFFC?E?_[PN]{2}[01][PN]?_$")


def flops(module):
    return [name for cell, name, pins in module.instances if scan_chains.cell_kind(cell) in ("flop_rise", "flop_fall")]


def reference(path):
    return ".".join("\\" + part + " " if re.search(r"[^A-Za-z0-9_]", part) else part for part in path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="netlist of the partition that the top instantiates")
    parser.add_argument("--partition-top", default="kamnik_channel")
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    try:
        module = scan_chains.read_netlist(args.netlist)[args.top]
        registers = [[name] for name in flops(module)]
        if args.partition:
            inner = flops(scan_chains.read_netlist(args.partition)[args.partition_top])
            for cell, name, pins in module.instances:
                if cell == args.partition_top:
                    registers += [[name, flop] for flop in inner]
    except (scan_chains.NetlistError, OSError, KeyError) as error:
        print(f"reset state: {error}", file=sys.stderr)
        return 1

    control = [path for path in registers if RESET_MARK.search(path[-1])]
    if not control:
        print(f"reset state: no flip-flop in {args.netlist} carries a reset mark", file=sys.stderr)
        return 1
    data = [path for path in registers if not RESET_MARK.search(path[-1])]

    with open(args.include, "w") as handle:
        handle.write(f"// Written by scripts/reset_state.py from {args.netlist}\n")
        handle.write(f"localparam int CONTROL_REGISTERS = {len(control)};\n")
        handle.write(f"localparam int DATA_REGISTERS = {len(data)};\n\n")
        handle.write("task automatic check_registers(output int control_unknown, output int data_unknown);\n")
        handle.write("  control_unknown = 0;\n  data_unknown = 0;\n")
        for path in control:
            name = "/".join(path)
            handle.write(f"  if ($isunknown(dut.{reference(path)}.QN)) begin\n"
                         f"    control_unknown++;\n"
                         f"    if (control_unknown <= 20) $display(\"register %s is %b\", \"{name}\","
                         f" dut.{reference(path)}.QN);\n  end\n")
        for path in data:
            handle.write(f"  data_unknown += $isunknown(dut.{reference(path)}.QN);\n")
        handle.write("endtask\n")
    print(f"{len(control)} registers with a reset, {len(data)} without, in {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
