#!/usr/bin/env python3
"""Scan chains of a routed netlist, and the lengths and inversions that the shift bench expects."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE | re.DOTALL)

# Output pins of the kit's cells
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        yield match.lastgroup, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []

    def bits(self, name):
        """The bit nets of a declared name, most significant first."""
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return kind, value

    def until(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        modules = {}
        while self.index < len(self.items):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                modules[module.name] = module
            elif value.startswith("`"):
                continue
            else:
                raise NetlistError(f"unexpected {value!r} outside a module")
        return modules

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while True:
                kind, value = self.take()
                if value == ")":
                    break
                if value != ",":
                    module.ports.append(value)
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                width = self.range_() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if width:
                        module.width[name] = width
                    if value != "wire":
                        module.direction[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign {target}", {"Y": [target], "A": [source]}))
            elif kind in ("name", "escaped"):
                cell = value
                name = self.take()[1]
                self.take("(")
                pins = {}
                while True:
                    kind, value = self.take()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value != ".":
                        raise NetlistError(f"{name}: only named connections are read")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        kind, value = self.take()
        if kind == "number":
            match = re.fullmatch(r"(\d+)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                raise NetlistError(f"constant {value!r} is not read")
            digits = match.group(3).replace("_", "")
            return [f"constant {digit}" for digit in digits.zfill(int(match.group(1)))[-int(match.group(1)):]]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if re.match(r"SDFH", base):
        return "flop_rise"
    if re.match(r"SDFL", base):
        return "flop_fall"
    if re.match(r"(DHL|DLL)", base):
        return "latch"
    if re.match(r"(BUF|HB|CKBUF)", base) or cell == "assign":
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"ICG", base):
        return "clock_gate"
    return None


class Level:
    """One module's connectivity: the driver of every bit net, and the pins of every instance."""

    def __init__(self, module, submodules):
        self.module = module
        self.submodules = submodules
        self.driver = {}
        self.pins = {}
        self.cells = {}
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, nets in pins.items():
                bits = self.pin_bits(cell, pin, nets)
                self.pins[name].update(bits)
                for pin_bit, net in bits.items():
                    if self.is_output(cell, pin) and not net.startswith("constant"):
                        if net in self.driver:
                            raise NetlistError(f"{net} has two drivers: {self.driver[net]} and {name}/{pin_bit}")
                        self.driver[net] = (name, pin_bit)

    def pin_bits(self, cell, pin, nets):
        if cell in self.submodules:
            declared = self.submodules[cell].bits(pin)
            if len(declared) != len(nets):
                raise NetlistError(f"{cell}/{pin}: {len(nets)} nets for {len(declared)} bits")
            return dict(zip(declared, nets))
        if len(nets) == 1:
            return {pin: nets[0]}
        return {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}

    def is_output(self, cell, pin):
        if cell in self.submodules:
            return self.submodules[cell].direction.get(pin) == "output"
        if cell == "assign":
            return pin == "Y"
        if "_ASAP7_75t_" in cell:
            return pin in CELL_OUTPUTS
        return pin in MACRO_OUTPUTS

    def clock_port(self, net, seen=None):
        """The input port that a clock net comes from, through buffers, inverters and clock gates."""
        seen = seen or set()
        while True:
            if net in seen:
                raise NetlistError(f"clock loop at {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise NetlistError(f"clock net {net} has no driver")
            name, pin = source
            if name == "port":
                return pin
            kind = cell_kind(self.cells[name])
            if kind in ("buffer", "inverter"):
                net = self.pins[name]["A"]
            elif kind == "clock_gate":
                net = self.pins[name]["CLK"]
            else:
                raise NetlistError(f"clock net {net} is driven by {self.cells[name]} {name}/{pin}")


MACRO_OUTPUTS = {"rd_out", "rdata_out"}


def trace(level, partition_chains):
    """Every chain of a level, traced back from its scan_out ports.

    Each net has one driver, so the walk back from scan_out through QN to SI, lockup latches,
    buffers, inverters and, at the top, the partitions' own chains is unique. The length counts scan
    flops, and the inversion is the parity of the inverting links (SDFH has only QN, so every flop
    inverts). A lockup latch adds no shift.
    """
    module = level.module
    chains = []
    for out_bit in module.bits("scan_out"):
        port = int(re.search(r"\[(\d+)\]$", out_bit).group(1)) if "[" in out_bit else 0
        net = out_bit
        flops = []
        inverted = 0
        latches = 0
        length = 0
        edges = set()
        clocks = set()
        buffers = 0
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"scan_out[{port}]: loop at {net}")
            seen.add(net)
            if net.startswith("constant"):
                raise NetlistError(f"scan_out[{port}]: chain ends in a constant after {length} flops")
            source = level.driver.get(net)
            if source is None:
                raise NetlistError(f"scan_out[{port}]: net {net} has no driver after {length} flops")
            name, pin = source
            if name == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]|scan_in", pin)
                if not match:
                    raise NetlistError(f"scan_out[{port}]: chain starts at port {pin} after {length} flops")
                start = int(match.group(1) or 0)
                break
            cell = level.cells[name]
            kind = cell_kind(cell)
            if kind in ("flop_rise", "flop_fall") and pin == "QN":
                flops.append(name)
                length += 1
                inverted ^= 1
                edges.add(kind)
                clocks.add(level.clock_port(level.pins[name]["CLK"]))
                net = level.pins[name]["SI"]
            elif kind == "latch" and pin == "Q":
                latches += 1
                net = level.pins[name]["D"]
            elif kind == "buffer":
                buffers += 1
                net = level.pins[name]["A"]
            elif kind == "inverter":
                inverters += 1
                inverted ^= 1
                net = level.pins[name]["A"]
            elif cell in partition_chains and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = partition_chains[cell][int(re.search(r"\d+", pin).group())]
                flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
                length += inner["length"]
                inverted ^= inner["inverted"]
                latches += inner["latches"]
                edges |= inner["edges"]
                clocks.add(level.clock_port(level.pins[name][inner["clock"]]))
                net = level.pins[name][f"scan_in[{inner['start']}]"]
            else:
                raise NetlistError(f"scan_out[{port}]: net {net} is driven by {cell} {name}/{pin}")
        if start != port:
            raise NetlistError(f"scan_out[{port}] is reached from scan_in[{start}]")
        if len(edges) > 1:
            raise NetlistError(f"chain {port} mixes rising- and falling-edge flops")
        if len(clocks) != 1:
            raise NetlistError(f"chain {port} has flops on clocks {sorted(clocks)}")
        # The bench shifts on the rising edges of clk or wrck alone.
        if edges == {"flop_fall"}:
            raise NetlistError(f"chain {port} shifts on falling edges")
        if not clocks <= {"clk", "wrck"}:
            raise NetlistError(f"chain {port} shifts on {clocks.pop()}")
        if flops and re.search(r"first_stage", flops[0]):
            raise NetlistError(f"chain {port} ends on the synchronizer stage {flops[0]}")
        flops.reverse()
        chains.append({"port": port, "start": start, "length": length, "inverted": inverted,
                       "latches": latches, "buffers": buffers, "inverters": inverters, "edges": edges,
                       "clock": clocks.pop(), "flops": flops})
    return sorted(chains, key=lambda chain: chain["port"])


def check_membership(level, chains):
    own = {name for name, cell in level.cells.items() if cell_kind(cell) in ("flop_rise", "flop_fall")}
    placed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if "/" in flop:
                continue
            if flop in placed:
                raise NetlistError(f"{flop} is on chains {placed[flop]} and {chain['port']}")
            placed[flop] = chain["port"]
    missing = sorted(own - set(placed))
    if missing:
        listed = ", ".join(missing[:5])
        raise NetlistError(f"{len(missing)} scan flops are on no chain: {listed}")
    return len(own)


def check_stitch_report(path, chains):
    """Lengths as the stitch step wrote them; repair after stitching must not change them."""
    stitched = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "chain":
                raise NetlistError(f"{path}: unread line {line.strip()!r}")
            number = [field for field in fields[2:] if field.isdigit()]
            if not number:
                raise NetlistError(f"{path}: no length in {line.strip()!r}")
            stitched[int(fields[1])] = int(number[0])
    own = {chain["port"]: sum(1 for flop in chain["flops"] if "/" not in flop) for chain in chains
           if all("/" not in flop for flop in chain["flops"])}
    if set(stitched) != set(own):
        raise NetlistError(f"stitched chains {sorted(stitched)}, traced own chains {sorted(own)}")
    for port, length in stitched.items():
        if own[port] != length:
            raise NetlistError(f"chain {port}: stitched with {length} flops, {own[port]} in the netlist")
    return stitched


def write_include(path, chains, source):
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from {source}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        for key, kind, value in (
            ("CHAIN_PORT", "int", lambda chain: chain["port"]),
            ("CHAIN_LENGTH", "int", lambda chain: chain["length"]),
            ("CHAIN_INVERTED", "bit", lambda chain: chain["inverted"]),
            ("CHAIN_ON_WRCK", "bit", lambda chain: int(chain["clock"] == "wrck")),
        ):
            values = ", ".join(str(value(chain)) for chain in chains)
            handle.write(f"localparam {kind} {key} [CHAINS] = '{{{values}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="netlist of the partition that the top instantiates")
    parser.add_argument("--partition-top", default="kamnik_channel")
    parser.add_argument("--stitch-report", help="the stitch step's chain list, to compare lengths")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the bench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} has no module {args.top}")
        partition_chains = {}
        submodules = {}
        if args.partition:
            partition_modules = read_netlist(args.partition)
            partition = partition_modules[args.partition_top]
            inner_level = Level(partition, {})
            inner = trace(inner_level, {})
            check_membership(inner_level, inner)
            for chain in inner:
                if chain["clock"] not in partition.direction:
                    raise NetlistError(f"partition chain {chain['port']} on {chain['clock']}")
            partition_chains[args.partition_top] = {chain["port"]: chain for chain in inner}
            submodules[args.partition_top] = partition
        level = Level(modules[args.top], submodules)
        chains = trace(level, partition_chains)
        if len(chains) != args.chains:
            raise NetlistError(f"{len(chains)} chains, {args.chains} expected")
        own = check_membership(level, chains)
        stitched = check_stitch_report(args.stitch_report, chains) if args.stitch_report else {}
    except (NetlistError, OSError, KeyError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        print("SCAN CHAINS FAIL")
        return 1

    partitions = sum(1 for cell in level.cells.values() if cell in partition_chains)
    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"scan flops of {args.top} {own}, partitions {partitions}\n")
        report.write("chain clock length inverted latches buffers inverters first last\n")
        for chain in chains:
            report.write(f"{chain['port']} {chain['clock']} {chain['length']} {chain['inverted']} "
                         f"{chain['latches']} {chain['buffers']} {chain['inverters']} {chain['flops'][0]} {chain['flops'][-1]}\n")
        for port, length in sorted(stitched.items()):
            report.write(f"stitch report chain {port} {length} flops, as traced\n")
    write_include(args.include, chains, args.netlist)
    with open(args.report) as report:
        sys.stdout.write(report.read())
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
