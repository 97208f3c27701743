#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and give their lengths and polarities."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_]*)
  | (?P<symbol>[()\[\]{},;:.#=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
TYPES = {"logic", "wire", "reg", "bit", "signed", "unsigned", "var", "tri", "supply0", "supply1"}


class TraceError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name -> direction
        self.widths = {}         # port -> (msb, lsb) or None
        self.instances = []      # (cell, name, {pin: [bits, msb first]})
        self.assigns = []        # (left bits, right bits)


class Netlist:
    """Modules of the design read from netlists, with pin directions of leaf cells."""

    def __init__(self):
        self.modules = {}
        self.cell_pins = {}      # leaf cell -> {pin: direction}

    # Port directions of leaf cells and models
    def read_library(self, path):
        with open(path, errors="replace") as handle:
            stream = list(tokens(handle.read()))
        i = 0
        while i < len(stream):
            kind, text = stream[i]
            if text in ("module", "macromodule") and kind == "name":
                name = stream[i + 1][1]
                pins = {}
                direction = None
                depth = 0
                i += 2
                while i < len(stream) and stream[i][1] != "endmodule":
                    kind, text = stream[i]
                    if text in DIRECTIONS:
                        direction = text
                    elif text == "[":
                        depth += 1
                    elif text == "]":
                        depth -= 1
                    elif text == ";":
                        direction = None
                    elif kind in ("name", "escaped") and direction and depth == 0 and text not in TYPES:
                        pins[text] = direction
                    i += 1
                self.cell_pins.setdefault(name, pins)
            i += 1

    # Structural netlist
    def read_netlist(self, path):
        with open(path, errors="replace") as handle:
            stream = list(tokens(handle.read()))
        position = 0
        wire_widths = {}

        def peek(offset=0):
            index = position + offset
            return stream[index][1] if index < len(stream) else None

        def take(expected=None):
            nonlocal position
            if position >= len(stream):
                raise TraceError(f"{path}: unexpected end of file")
            text = stream[position][1]
            if expected is not None and text != expected:
                raise TraceError(f"{path}: expected '{expected}' but found '{text}' near token {position}")
            position += 1
            return text

        def bit_range():
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            return msb, lsb

        def expand(msb, lsb):
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step))

        def expression(module):
            if peek() == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(expression(module))
                    if peek() == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            kind = stream[position][0]
            text = take()
            if kind == "number":
                size, _, value = text.partition("'")
                if not value:
                    return [f"1'b{bit}" for bit in f"{int(text):032b}"]
                value = value.lstrip("sS")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
                digits = value[1:].replace("_", "")
                count = int(size) if size else 32
                if re.fullmatch(r"[0-9a-fA-F]+", digits):
                    return [f"1'b{bit}" for bit in f"{int(digits, base):0{count}b}"[-count:]]
                return ["1'bx"] * count
            if kind == "escaped":
                return [text]
            if peek() == "[":
                msb, lsb = bit_range()
                return [f"{text}[{bit}]" for bit in expand(msb, lsb)]
            width = module.widths.get(text) or wire_widths.get(text)
            if width:
                return [f"{text}[{bit}]" for bit in expand(*width)]
            return [text]

        while position < len(stream):
            if peek() != "module":
                take()
                continue
            take("module")
            module = Module(take())
            wire_widths.clear()
            while take() != ";":
                pass
            while peek() != "endmodule":
                word = peek()
                if word in DIRECTIONS or word in ("wire", "reg", "logic", "tri"):
                    take()
                    width = bit_range() if peek() == "[" else None
                    while True:
                        name = take()
                        if word in DIRECTIONS:
                            module.widths[name] = width
                            bits = [f"{name}[{bit}]" for bit in expand(*width)] if width else [name]
                            for bit in bits:
                                module.ports[bit] = word
                        elif width:
                            wire_widths[name] = width
                        if peek() == ",":
                            take(",")
                            continue
                        take(";")
                        break
                elif word == "assign":
                    take()
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    module.assigns.append((left, right))
                else:
                    cell = take()
                    if peek() == "#":
                        raise TraceError(f"{path}: parameters on instance of {cell} are not expected in a netlist")
                    name = take()
                    take("(")
                    pins = {}
                    while peek() != ")":
                        take(".")
                        pin = take()
                        take("(")
                        pins[pin] = expression(module) if peek() != ")" else []
                        take(")")
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
            take("endmodule")
            self.modules[module.name] = module


class Tracer:
    """Backward walk from each scan output through buffers, inverters and scan flops."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        self.segments = {}
        self.chained = defaultdict(set)

    def pin_direction(self, cell, pin):
        if cell in self.netlist.modules:
            return self.netlist.modules[cell].ports.get(pin) or self.netlist.modules[cell].ports.get(f"{pin}[0]")
        pins = self.netlist.cell_pins.get(cell)
        if pins is None:
            raise TraceError(f"no model gives the pins of cell {cell}")
        return pins.get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, driver):
            if net.startswith("1'b"):
                return
            if net in drivers:
                raise TraceError(f"{module.name}: net {net} has two drivers")
            drivers[net] = driver

        for bit, direction in module.ports.items():
            if direction == "input":
                add(bit, ("port", bit))
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                if cell in self.netlist.modules:
                    scalar = pin in self.netlist.modules[cell].ports
                else:
                    scalar = len(bits) == 1
                for offset, net in enumerate(bits):
                    add(net, ("cell", index, pin if scalar else f"{pin}[{len(bits) - 1 - offset}]"))
        for left, right in module.assigns:
            for net, source in zip(left, right):
                add(net, ("assign", source))
        self.drivers[module.name] = drivers
        return drivers

    def clock_port(self, module, net):
        """The module port that clocks a net, through buffers, inverters and clock gates."""
        drivers = self.driver_map(module)
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, _, pins = module.instances[driver[1]]
            if cell in self.netlist.modules:
                return None
            if re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = pins["A"][0]
            elif cell.startswith("ICG"):
                net = pins["CLK"][0]
            else:
                return None
        return None

    @staticmethod
    def connection(pins, port_bit):
        """Net on an instance pin, for a module port bit such as scan_in[3]."""
        match = re.fullmatch(r"(.+)\[(\d+)\]", port_bit)
        if port_bit in pins:
            bits = pins[port_bit]
            return bits[0] if bits else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            offset = len(bits) - 1 - int(match.group(2))
            return bits[offset] if 0 <= offset < len(bits) else None
        return None

    def segment(self, module_name, out_bit):
        """Walk back from an output port bit of a module to the input port that feeds it."""
        key = (module_name, out_bit)
        if key in self.segments:
            return self.segments[key]
        module = self.netlist.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        inverters = 0
        clocks = set()
        seen = set()
        net = out_bit
        for _ in range(len(module.instances) + len(module.assigns) + 1):
            driver = drivers.get(net)
            if driver is None:
                raise TraceError(f"{module_name}: chain of {out_bit} is broken, net {net} has no driver "
                                 f"(after {len(flops)} flops)")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    raise TraceError(f"{module_name}: chain of {out_bit} is tied to {net}")
                continue
            index, pin = driver[1], driver[2]
            cell, name, pins = module.instances[index]
            if cell in self.netlist.modules:
                inner = self.segment(cell, pin)
                flops.extend(f"{name}/{flop}" for flop in inner["flops"])
                inverters += inner["inverters"]
                for clock in inner["clocks"]:
                    outer = self.connection(pins, clock)
                    clocks.add(self.clock_port(module, outer) if outer else None)
                net = self.connection(pins, inner["input"])
                if net is None:
                    raise TraceError(f"{module_name}: {name}.{inner['input']} is not connected")
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inverters += 1
                net = pins["A"][0]
            elif re.match(r"SDF[HL]", cell) and pin == "QN":
                if index in seen:
                    raise TraceError(f"{module_name}: chain of {out_bit} loops at flop {name}")
                seen.add(index)
                flops.append(name)
                inverters += 1
                if cell.startswith("SDFL"):
                    raise TraceError(f"{module_name}: falling-edge flop {name} on the chain of {out_bit}")
                clocks.add(self.clock_port(module, pins["CLK"][0]))
                net = pins["SI"][0] if pins.get("SI") else "(open)"
            else:
                raise TraceError(f"{module_name}: chain of {out_bit} is broken at {cell} {name} "
                                 f"(pin {pin}, after {len(flops)} flops)")
            if net.startswith("1'b"):
                raise TraceError(f"{module_name}: chain of {out_bit} is tied to {net} "
                                 f"after {len(flops)} flops")
        else:
            raise TraceError(f"{module_name}: chain of {out_bit} runs in a loop of buffers")
        flops.reverse()
        self.chained[module_name].update(seen)
        result = {"flops": flops, "inverters": inverters, "clocks": clocks, "input": driver[1]}
        self.segments[key] = result
        return result

    def unchained(self, module_name):
        """Scan flops of a module that no traced chain passes."""
        module = self.netlist.modules[module_name]
        return [name for index, (cell, name, _) in enumerate(module.instances)
                if re.match(r"SDF[HL]", cell) and index not in self.chained[module_name]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="routed netlist, the top's first and then those of its partitions")
    parser.add_argument("--cells", action="append", default=[], help="Verilog models of cells and macros")
    parser.add_argument("--max-flops", type=int, default=1200)
    parser.add_argument("--include", help="SystemVerilog include written for the testbench")
    parser.add_argument("--report", help="text report with the ends of every chain")
    parser.add_argument("--flops", help="every chain's flops, scan input first")
    args = parser.parse_args()

    netlist = Netlist()
    try:
        for path in args.cells:
            netlist.read_library(path)
        for path in args.netlist:
            netlist.read_netlist(path)
        if args.top not in netlist.modules:
            raise TraceError(f"no module {args.top} in {', '.join(args.netlist)}")
        top = netlist.modules[args.top]
        width = top.widths.get("scan_out")
        if not width or top.widths.get("scan_in") != width:
            raise TraceError(f"{args.top} has no matching scan_in and scan_out buses")
        count = abs(width[0] - width[1]) + 1

        tracer = Tracer(netlist)
        chains = []
        errors = []
        for bit in range(count):
            try:
                segment = tracer.segment(args.top, f"scan_out[{bit}]")
            except TraceError as error:
                errors.append(str(error))
                continue
            length = len(segment["flops"])
            clocks = sorted(str(clock) for clock in segment["clocks"])
            clock = clocks[0] if len(clocks) == 1 else "?"
            if segment["input"] != f"scan_in[{bit}]":
                errors.append(f"chain {bit} starts at {segment['input']}, not at scan_in[{bit}]")
            if length == 0 or length > args.max_flops:
                errors.append(f"chain {bit} holds {length} flops, outside 1 to {args.max_flops}")
            elif clock not in ("clk", "sens_clk"):
                errors.append(f"chain {bit} is clocked by {', '.join(clocks)}, not by clk or sens_clk alone")
            chains.append({"bit": bit, "length": length, "inverters": segment["inverters"] - length,
                           "inverts": segment["inverters"] % 2, "clock": clock, "flops": segment["flops"]})
        if not errors:
            for name in list(netlist.modules):
                if tracer.drivers.get(name) is not None:
                    stray = tracer.unchained(name)
                    if stray:
                        errors.append(f"{name}: {len(stray)} scan flops on no chain, such as {stray[0]}")
    except (TraceError, OSError) as error:
        print(f"scan_chains: ERROR {error}", file=sys.stderr)
        return 1

    for chain in chains:
        print(f"chain {chain['bit']:2d} {chain['clock']:<8s} {chain['length']:5d} flops "
              f"{'inverting' if chain['inverts'] else 'non-inverting'}")
    for error in errors:
        print(f"scan_chains: ERROR {error}", file=sys.stderr)
    if errors:
        return 1

    total = sum(chain["length"] for chain in chains)
    print(f"{len(chains)} chains, {total} flops")

    if args.include:
        with open(args.include, "w") as handle:
            handle.write(f"// Scan chains of {args.top}, traced from {args.netlist[0]}\n")
            handle.write(f"localparam int CHAINS = {len(chains)};\n")
            handle.write("localparam bit [16*CHAINS-1:0] CHAIN_LENGTHS = {"
                         + ", ".join(f"16'd{chain['length']}" for chain in reversed(chains)) + "};\n")
            handle.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {len(chains)}'b"
                         + "".join(str(chain["inverts"]) for chain in reversed(chains)) + ";\n")
            handle.write(f"localparam bit [CHAINS-1:0] CHAIN_ON_SENS_CLK = {len(chains)}'b"
                         + "".join("1" if chain["clock"] == "sens_clk" else "0" for chain in reversed(chains))
                         + ";\n")
    if args.report:
        with open(args.report, "w") as handle:
            for chain in chains:
                handle.write(f"chain {chain['bit']} {chain['clock']} {chain['length']} flops "
                             f"{chain['inverters']} inverters "
                             f"{'inverting' if chain['inverts'] else 'non-inverting'} "
                             f"{chain['flops'][0]} ... {chain['flops'][-1]}\n")
    if args.flops:
        with open(args.flops, "w") as handle:
            for chain in chains:
                for position, flop in enumerate(chain["flops"]):
                    handle.write(f"{chain['bit']} {position} {flop}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
