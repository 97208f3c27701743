#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and give their lengths and polarities."""

import argparse
import csv
import os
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
        paths = []
        downstream = []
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

                # The walk collects flops from scan_out backwards while the
                # cached inner segment is in shift order, so it joins reversed.
                flops.extend(f"{name}/{flop}" for flop in reversed(inner["flops"]))
                paths.extend((name,) + path for path in reversed(inner["paths"]))
                downstream.extend(inverters + count for count in reversed(inner["downstream"]))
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
                paths.append((name,))
                inverters += 1
                downstream.append(inverters)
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
        paths.reverse()
        downstream.reverse()
        self.chained[module_name].update(seen)

        # downstream counts the inversions from each flop's SI to this
        # segment's output, so it holds however the segment is entered
        result = {"flops": flops, "paths": paths, "downstream": downstream, "inverters": inverters,
                  "clocks": clocks, "input": driver[1]}
        self.segments[key] = result
        return result

    def unchained(self, module_name):
        """Scan flops of a module that no traced chain passes."""
        module = self.netlist.modules[module_name]
        return [name for index, (cell, name, _) in enumerate(module.instances)
                if re.match(r"SDF[HL]", cell) and index not in self.chained[module_name]]


SHIFT_PERIODS_PS = {"clk": 5000, "sens_clk": 20000}


def instance_path(levels):
    """Hierarchical flop name with '/' between levels and the escapes dropped."""
    names = [level[1:] if level.startswith("\\") else level for level in levels]
    for name in names:
        if not name or any(character in name for character in '\\",'):
            raise TraceError(f"flop {'/'.join(levels)} has a level name that a path cannot carry")

    # Flattened names such as \u_write_bus.g_tap[0].u_tap/select[1]$_SDFF_PP0_
    # hold a '/' of their own, which is escaped to keep the levels apart.
    return "/".join(name.replace("/", "\\/") for name in names)


def spans(numbers):
    """Chain numbers as ranges, such as 0 to 39."""
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ", ".join(f"{first} to {last}" if last > first else str(first) for first, last in groups)


def write_stil(path, top, chains, netlists, origin):
    clocks = sorted({chain["clock"] for chain in chains})
    scan_in = [f'"scan_in[{chain["bit"]}]"' for chain in chains]
    scan_out = [f'"scan_out[{chain["bit"]}]"' for chain in chains]
    lines = ["STIL 1.0;", "",
             f"// {origin}",
             "// Instance paths put '/' between hierarchy levels and drop the backslash of the",
             "// netlist's escaped names, so dots and brackets within a level belong to its name.",
             "// A '/' within a level name, as in some names flattened by synthesis, is written '\\/'.",
             "// ScanCells lists each chain from scan_in to scan_out. A '!' marks a cell that",
             "// holds the complement of the cell before it, or of ScanIn for the first cell.",
             "// The shift protocol is in protocol.rst beside this file.", "",
             "Header {",
             f'  Title "{top} scan chains";']
    lines += [f'  Source "{netlist}";' for netlist in netlists]
    lines += ["}", "", "Signals {"]
    lines += [f'  "{clock}" In;' for clock in clocks]
    lines += ['  "scan_en" In;']
    lines += [f"  {name} In;" for name in scan_in]
    lines += [f"  {name} Out;" for name in scan_out]
    lines += ["}", "", "SignalGroups {",
              "  \"scan_inputs\" = '" + " + ".join(scan_in) + "';",
              "  \"scan_outputs\" = '" + " + ".join(scan_out) + "';",
              "  \"shift_clocks\" = '" + " + ".join(f'"{clock}"' for clock in clocks) + "';",
              "}", "", "ScanStructures {"]
    for chain in chains:
        lines += [f'  ScanChain "chain_{chain["bit"]}" {{',
                  f'    ScanLength {chain["length"]};',
                  f'    ScanIn "scan_in[{chain["bit"]}]";',
                  f'    ScanOut "scan_out[{chain["bit"]}]";',
                  f'    ScanInversion {chain["inverts"]};',
                  f'    ScanMasterClock "{chain["clock"]}";',
                  "    ScanCells"]
        previous = 0
        for name, polarity in zip(chain["names"], chain["polarities"]):
            lines.append(f'      {"!" if polarity != previous else " "}"{name}"')
            previous = polarity
        lines += ["    ;", "  }"]
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_csv(path, chains, origin):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {origin}\n")
        handle.write("# Flops in shift order, position 0 nearest scan_in. Polarity 1 marks a flop that\n")
        handle.write("# holds the complement of the bit driven on scan_in. Instance paths put '/' between\n")
        handle.write("# levels, drop the netlist's escapes and write a '/' within a level as '\\/'.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "position", "instance", "polarity"])
        for chain in chains:
            for position, (name, polarity) in enumerate(zip(chain["names"], chain["polarities"])):
                writer.writerow([chain["bit"], position, name, polarity])


def write_protocol(path, top, chains, origin):
    by_clock = defaultdict(list)
    for chain in chains:
        by_clock[chain["clock"]].append(chain)
    title = f"{top} scan shift protocol"
    lines = [f".. {origin}", "", title, "=" * len(title), "",
             f"``{top}.stil`` and ``{top}_chains.csv`` describe the chains. The STIL file",
             "holds no procedures, because one shift loop cannot pulse the two clocks at",
             "their own periods, so the shift is described here.", "",
             "Clocks", "------", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Clock", "     - Period in shift", "     - Chains", "     - Longest chain",
             "     - One load"]
    for clock in sorted(by_clock):
        period = SHIFT_PERIODS_PS[clock]
        longest = max(chain["length"] for chain in by_clock[clock])
        lines += [f"   * - ``{clock}``", f"     - {period} ps",
                  f"     - {spans(chain['bit'] for chain in by_clock[clock])}",
                  f"     - {longest} flops", f"     - {longest * period / 1000:g} ns"]
    lines += ["", "Shift", "-----", "",
              "Stop both clocks, set ``scan_en`` to 1 and start them again. The shift",
              "constraints hold ``scan_en`` by case analysis and do not time it, so it",
              "changes only while the clocks are stopped. Both clocks may run together,",
              "as in the block's shift simulation, which drives ``scan_in`` and samples",
              "``scan_out`` at each falling edge of the chain's clock.", "",
              "Every rising edge moves the bits one flop towards ``scan_out``, and",
              "``scan_out`` shows the last flop of its chain before the first edge. A chain",
              "of L flops needs L edges of its clock for a load, so the data of a shorter",
              "chain on the same clock is padded at its start. The scan flops have no",
              "asynchronous reset, and the shift simulation holds ``rst_n`` and",
              "``sens_rst_n`` high.", "",
              "Polarity", "--------", "",
              "After a load of L edges, the flop at position k (0 nearest ``scan_in``) holds",
              "the bit that edge L - 1 - k took from ``scan_in``, counting edges from 0, or",
              "its complement where the flop's polarity is 1. A value v held in a flop of",
              "polarity p leaves at ``scan_out`` as v XOR p XOR the chain's ScanInversion.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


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
    parser.add_argument("--describe", metavar="FOLDER",
                        help="folder for the chains as STIL and CSV, with the shift protocol")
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
                           "inverts": segment["inverters"] % 2, "clock": clock, "flops": segment["flops"],
                           "paths": segment["paths"],
                           "polarities": [(segment["inverters"] - count) % 2 for count in segment["downstream"]]})
        if not errors:
            for name in list(netlist.modules):
                if tracer.drivers.get(name) is not None:
                    stray = tracer.unchained(name)
                    if stray:
                        errors.append(f"{name}: {len(stray)} scan flops on no chain, such as {stray[0]}")
        if args.describe and not errors:
            if "scan_en" not in top.ports:
                raise TraceError(f"{args.top} has no scan_en port")
            for chain in chains:
                chain["names"] = [instance_path(path) for path in chain["paths"]]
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
    if args.describe:
        origin = f"Generated by scripts/scan_chains.py from {' and '.join(args.netlist)}. Do not edit."
        os.makedirs(args.describe, exist_ok=True)
        write_stil(os.path.join(args.describe, f"{args.top}.stil"), args.top, chains, args.netlist, origin)
        write_csv(os.path.join(args.describe, f"{args.top}_chains.csv"), chains, origin)
        write_protocol(os.path.join(args.describe, "protocol.rst"), args.top, chains, origin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
