#!/usr/bin/env python3
"""Forward trace of the scan chains, from each scan_in port through the netlists."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "tri", "supply0", "supply1")
DATA_TYPES = {"wire", "reg", "logic", "bit", "signed", "unsigned", "var", "tri", "integer"}
SKIPPED_BLOCKS = {"primitive": "endprimitive", "package": "endpackage", "function": "endfunction",
                  "task": "endtask", "specify": "endspecify", "generate": "endgenerate"}

TOKEN = re.compile(r"""
    \\\S+
  | "(?:[^"\\]|\\.)*"
  | //.*
  | /\*
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | \d+
  | `\w+
  | \S
""", re.VERBOSE)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")


class TraceError(Exception):
    pass


def token_lines(path):
    """Tokens of a Verilog file, line by line, without comments."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    comment = False
    with handle:
        for number, line in enumerate(handle, start=1):
            if not comment and "/*" not in line:
                found = TOKEN.findall(line)
                if found and found[-1].startswith("//"):
                    found.pop()
            else:
                found = []
                position = 0
                while True:
                    if comment:
                        end = line.find("*/", position)
                        if end < 0:
                            break
                        comment = False
                        position = end + 2
                    match = TOKEN.search(line, position)
                    if not match or match.group().startswith("//"):
                        break
                    position = match.end()
                    if match.group() == "/*":
                        comment = True
                    else:
                        found.append(match.group())
            if found:
                yield number, found
        if comment:
            raise TraceError(f"{path}: ends inside a comment")


def bit_range(tokens, index, where):
    """A range such as [40:0] or [3] starting at tokens[index], with the index after it."""
    try:
        if tokens[index + 2] == "]":
            return (int(tokens[index + 1]),) * 2, index + 3
        if tokens[index + 2] == ":" and tokens[index + 4] == "]":
            return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5
    except (IndexError, ValueError):
        pass
    raise TraceError(f"{where}: cannot read the range at '{' '.join(tokens[index:index + 5])}'")


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# Cell models
class Cell:
    # Buffers and inverters are recognized by the gates in their model rather
    # than by name, so this walk shares no list of cell names with scan_chains.py.
    def __init__(self, pins, gates):
        self.pins = pins
        self.kind = "other"
        self.inverting = False
        self.output = None

        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(outputs) != 1:
            return
        self.output = outputs[0]
        if "SI" in inputs and "SE" in inputs and self.output in ("Q", "QN"):
            self.kind = "scan flop"
            self.inverting = self.output == "QN"
        elif len(inputs) == 1 and gates is not None:
            parity = self.through_gates(gates, self.output, inputs[0])
            if parity is not None:
                self.kind = "buffer"
                self.inverting = bool(parity)

    @staticmethod
    def through_gates(gates, output, single_input):
        """Inversions from the input to the output when only buf and not gates join them."""
        drivers = {}
        for gate, outputs, source in gates:
            for net in outputs:
                if net in drivers:
                    return None
                drivers[net] = (gate, source)
        parity = 0
        net = output
        for _ in range(len(gates)):
            if net not in drivers:
                return None
            gate, net = drivers[net]
            parity ^= gate == "not"
            if net == single_input:
                return parity
        return None


def skip_balanced(tokens, index):
    """Index after the parenthesis group that opens at tokens[index]."""
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    return len(tokens)


def read_gate(tokens, index):
    """A buf or not instance at tokens[index] as (gate, outputs, input), or None when it has an unusual form."""
    gate = tokens[index]
    index += 1
    if tokens[index] == "#":
        index = skip_balanced(tokens, index + 1) if tokens[index + 1] == "(" else index + 2
    if IDENTIFIER.fullmatch(tokens[index]):
        index += 1
    if tokens[index] != "(":
        return None
    end = skip_balanced(tokens, index)
    terminals = tokens[index + 1:end - 1]
    names = terminals[0::2]
    if not names or terminals[1::2] != [","] * (len(names) - 1) or len(names) < 2:
        return None
    if not all(IDENTIFIER.fullmatch(name) for name in names) or tokens[end] != ";":
        return None
    return gate, names[:-1], names[-1]


def read_models(path, cells):
    tokens = [token for _, found in token_lines(path) for token in found]
    try:
        read_modules(path, tokens, cells)
    except IndexError:
        raise TraceError(f"{path}: ends within a module")


def read_modules(path, tokens, cells):
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in SKIPPED_BLOCKS:
            end = SKIPPED_BLOCKS[token]
            while index < len(tokens) and tokens[index] != end:
                index += 1
            index += 1
            continue
        if token not in ("module", "macromodule"):
            index += 1
            continue

        name = tokens[index + 1]
        pins = {}
        gates = []
        direction = None
        index += 2
        if tokens[index] == "#":
            index = skip_balanced(tokens, index + 1)
        if tokens[index] == "(":
            end = skip_balanced(tokens, index)
            while index < end:
                token = tokens[index]
                if token in DIRECTIONS:
                    direction = token
                elif token == "[":
                    while tokens[index] != "]":
                        index += 1
                elif direction and IDENTIFIER.fullmatch(token) and token not in DATA_TYPES:
                    pins[token] = direction
                index += 1

        while tokens[index] != "endmodule":
            token = tokens[index]
            if token in SKIPPED_BLOCKS:
                end = SKIPPED_BLOCKS[token]
                while tokens[index] != end:
                    index += 1
            elif token in DIRECTIONS:
                direction = token
                index += 1
                while tokens[index] != ";":
                    token = tokens[index]
                    if token == "[":
                        while tokens[index] != "]":
                            index += 1
                    elif IDENTIFIER.fullmatch(token) and token not in DATA_TYPES:
                        pins[token] = direction
                    index += 1
            elif token in ("buf", "not") and gates is not None:
                gate = read_gate(tokens, index)
                if gate is None:
                    gates = None
                else:
                    gates.append(gate)
            index += 1

        previous = cells.get(name)
        if previous is not None and previous.pins != pins:
            raise TraceError(f"{path}: module {name} differs from its earlier model")
        if previous is None:
            cells[name] = Cell(pins, gates)
        index += 1


# Structural netlists
class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.port_bits = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.loads = None
        self.assigned = None
        self.driven = None

    def port_bit(self, pin, offset, width, where):
        """Port bit of this module behind one bit of an instance pin."""
        bits = self.port_bits.get(pin)
        if bits is None:
            raise TraceError(f"{where}: module {self.name} has no port {pin}")
        if len(bits) != width:
            raise TraceError(f"{where}: pin {pin} has {width} bits, the port of {self.name} has {len(bits)}")
        return bits[offset]

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in span(*width)]

    def connections(self):
        """Instance pins and assigned nets of every net, built on first use."""
        if self.loads is None:
            self.loads = defaultdict(list)
            self.assigned = defaultdict(list)
            for number, (_, _, pins) in enumerate(self.instances):
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        if not bit.startswith("1'b"):
                            self.loads[bit].append((number, pin, offset))
            for left, right in self.assigns:
                self.assigned[right].append(left)
            self.driven = {left for left, _ in self.assigns}
        return self.loads, self.assigned


def statements(path):
    tokens = []
    first = None
    for number, found in token_lines(path):
        for token in found:
            if first is None:
                first = number
            if token == ";":
                yield f"{path}:{first}", tokens
                tokens = []
                first = None
            elif token == "endmodule" and not tokens:
                yield f"{path}:{number}", [token]
                first = None
            else:
                tokens.append(token)
    if tokens:
        raise TraceError(f"{path}:{first}: statement without its ';'")


def expression(tokens, index, module, where):
    """Bits of the expression at tokens[index], most significant first, with the index after it."""
    token = tokens[index] if index < len(tokens) else ""
    if token == "{":
        if index + 2 < len(tokens) and tokens[index + 1].isdigit() and tokens[index + 2] == "{":
            count = int(tokens[index + 1])
            inner, index = expression(tokens, index + 2, module, where)
            if tokens[index:index + 1] != ["}"]:
                raise TraceError(f"{where}: cannot read the replication")
            return inner * count, index + 1
        bits = []
        index += 1
        while True:
            inner, index = expression(tokens, index, module, where)
            bits += inner
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            elif index < len(tokens) and tokens[index] == "}":
                return bits, index + 1
            else:
                raise TraceError(f"{where}: cannot read the concatenation")
    match = CONSTANT.fullmatch(token)
    if match:
        size = int(match.group(1) or 32)
        return ["1'bconstant"] * size, index + 1
    if token.isdigit():
        return ["1'bconstant"] * 32, index + 1
    if not IDENTIFIER.fullmatch(token):
        raise TraceError(f"{where}: cannot read the expression at '{token}'")
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        (msb, lsb), index = bit_range(tokens, index + 1, where)
        return [f"{token}[{bit}]" for bit in span(msb, lsb)], index
    return module.bits(token), index + 1


def names_and_commas(tokens, index, where):
    names = tokens[index::2]
    if not names or tokens[index + 1::2] != [","] * (len(names) - 1):
        raise TraceError(f"{where}: cannot read the list of names")
    for name in names:
        if not IDENTIFIER.fullmatch(name):
            raise TraceError(f"{where}: '{name}' is not a name")
    return names


def read_netlist(path, modules):
    module = None
    for where, tokens in statements(path):
        if not tokens:
            continue
        if module is None:
            module = read_header(tokens, where)
            if module.name in modules:
                raise TraceError(f"{where}: module {module.name} is defined twice")
        elif tokens[0] == "endmodule":
            undeclared = [port for port in module.order if port not in module.port_bits]
            if undeclared:
                raise TraceError(f"{where}: {module.name} declares no direction for {', '.join(undeclared)}")
            modules[module.name] = module
            module = None
        else:
            try:
                read_statement(module, tokens, where)
            except IndexError:
                raise TraceError(f"{where}: statement ends early: {' '.join(tokens[:6])}")
    if module is not None:
        raise TraceError(f"{path}: module {module.name} has no endmodule")


def read_header(tokens, where):
    if tokens[0] != "module" or len(tokens) < 2:
        raise TraceError(f"{where}: expected a module, found '{tokens[0]}'")
    module = Module(tokens[1])
    if len(tokens) > 2:
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise TraceError(f"{where}: cannot read the port list of {module.name}")
        if len(tokens) > 4:
            module.order = names_and_commas(tokens[:-1], 3, where)
    return module


def read_statement(module, tokens, where):
    head = tokens[0]

    if head in DIRECTIONS or head in NET_TYPES:
        index = 1
        if head in DIRECTIONS and tokens[index] == "wire":
            index += 1
        width = None
        if tokens[index] == "[":
            width, index = bit_range(tokens, index, where)
        for name in names_and_commas(tokens, index, where):
            if width:
                module.widths[name] = width
            if head in DIRECTIONS:
                bits = module.bits(name)
                module.port_bits[name] = bits
                for bit in bits:
                    module.ports[bit] = head
        return

    if head == "assign":
        index = 1
        while True:
            left, index = expression(tokens, index, module, where)
            if tokens[index] != "=":
                raise TraceError(f"{where}: cannot read the assignment")
            right, index = expression(tokens, index + 1, module, where)
            if len(left) != len(right):
                raise TraceError(f"{where}: assignment of {len(right)} bits to {len(left)}")
            module.assigns += zip(left, right)
            if index == len(tokens):
                return
            if tokens[index] != ",":
                raise TraceError(f"{where}: cannot read the assignment")
            index += 1

    name = tokens[1]
    if not IDENTIFIER.fullmatch(head) or not IDENTIFIER.fullmatch(name) or tokens[2] != "(" or tokens[-1] != ")":
        raise TraceError(f"{where}: cannot read the statement starting '{' '.join(tokens[:4])}'")
    pins = {}
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise TraceError(f"{where}: instance {name} has a connection that is not by name")
        pin = tokens[index + 1]
        if pin in pins:
            raise TraceError(f"{where}: instance {name} connects pin {pin} twice")
        if tokens[index + 3] == ")":
            bits, index = [], index + 3
        else:
            bits, index = expression(tokens, index + 3, module, where)
        if tokens[index] != ")":
            raise TraceError(f"{where}: cannot read pin {pin} of instance {name}")
        pins[pin] = tuple(bits)
        index += 1
        if tokens[index] == ",":
            index += 1
        elif index != len(tokens) - 1:
            raise TraceError(f"{where}: cannot read the pins of instance {name}")
    module.instances.append((head, name, pins))


def base_name(bit):
    return bit.split("[", 1)[0]


def instance_path(levels):
    """Path as the hand-off writes it: '/' between levels, no escapes, a '/' within a level as '\\/'."""
    return "/".join((level[1:] if level.startswith("\\") else level).replace("/", "\\/") for level in levels)


# Forward walk
class Walk:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.segments = {}

    def model(self, cell, pin, where):
        model = self.cells.get(cell)
        if model is None:
            raise TraceError(f"{where}: no model gives the pins of cell {cell}")
        direction = model.pins.get(pin)
        if direction is None:
            raise TraceError(f"{where}: cell {cell} has no pin {pin}")
        return model, direction

    def destinations(self, module, start, parity):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        loads, assigned = module.connections()
        found = []
        reached = {start}
        queue = [(start, parity)]
        while queue:
            net, parity = queue.pop()
            where = f"{module.name} net {net}"
            following = [(left, parity) for left in assigned.get(net, ())]
            drivers = int(net in module.driven)

            direction = module.ports.get(net)
            if direction == "input":
                drivers += 1
            elif direction == "output" and base_name(net) == SCAN_OUT:
                found.append(("port", parity, net))
            elif direction == "inout":
                raise TraceError(f"{where}: the chain runs into an inout port")

            # Loads other than buffers, SI pins and scan_in ports are the flops' functional fanout
            for number, pin, offset in loads.get(net, ()):
                cell, name, pins = module.instances[number]
                inner = self.modules.get(cell)
                if inner is not None:
                    port = inner.port_bit(pin, offset, len(pins[pin]), f"{where}, instance {name}")
                    direction = inner.ports[port]
                    if direction == "output":
                        drivers += 1
                    elif direction == "inout":
                        raise TraceError(f"{where}: the chain runs into inout {name}.{port}")
                    elif base_name(port) == SCAN_IN:
                        found.append(("enter", parity, number, port))
                    continue

                model, direction = self.model(cell, pin, f"{where}, instance {name}")
                if model.kind != "other":
                    unknown = [other for other in pins if other not in model.pins]
                    if unknown:
                        raise TraceError(f"{where}: instance {name} has pins {', '.join(unknown)} "
                                         f"that {cell} lacks")
                if direction == "output":
                    drivers += 1
                elif direction == "inout":
                    raise TraceError(f"{where}: the chain runs into inout pin {pin} of {name}")
                elif model.kind == "buffer":
                    output = pins.get(model.output)
                    if output and not output[0].startswith("1'b"):
                        following.append((output[0], parity ^ model.inverting))
                elif pin == "SI":
                    if model.kind != "scan flop":
                        raise TraceError(f"{where}: cannot follow pin SI of {name}, a {cell}")
                    found.append(("flop", parity, number))

            if drivers != 1:
                raise TraceError(f"{where}: {drivers} drivers on a net of the chain")

            # With one driver on every net, a net reached twice closes a loop
            for successor in following:
                if successor[0] in reached:
                    raise TraceError(f"{module.name}: net {successor[0]} is reached twice from {start}, "
                                     f"through a loop or a second driver")
                reached.add(successor[0])
                queue.append(successor)
        return found

    def describe(self, module, destination):
        kind = destination[0]
        if kind == "port":
            return f"port {destination[2]}"
        name = module.instances[destination[2]][1]
        return f"flop {name}" if kind == "flop" else f"{name}.{destination[3]}"

    def segment(self, module, entry):
        """Flops from an input port of a module to the scan_out port it reaches, with their polarities."""
        key = (module.name, entry)
        if key in self.segments:
            if self.segments[key] is None:
                raise TraceError(f"{module.name}: the chain from {entry} comes back to it")
            return self.segments[key]
        self.segments[key] = None

        flops = []
        flops_seen = set()
        entered = set()
        net, parity = entry, 0
        while True:
            found = self.destinations(module, net, parity)
            where = f"{module.name}: chain from {entry}, after {len(flops)} flops, net {net}"
            if not found:
                raise TraceError(f"{where} reaches no scan input and no {SCAN_OUT} port")
            if len(found) > 1:
                reached = ", ".join(self.describe(module, destination) for destination in found[:4])
                raise TraceError(f"{where} reaches {len(found)} scan inputs: {reached}")

            kind, parity = found[0][:2]
            if kind == "port":
                result = (flops, found[0][2], parity)
                break

            number = found[0][2]
            cell, name, pins = module.instances[number]
            if kind == "flop":
                if number in flops_seen:
                    raise TraceError(f"{where}: the chain loops back to flop {name}")
                flops_seen.add(number)
                flops.append(((name,), parity))
                model = self.cells[cell]
                output = pins.get(model.output)
                if not output or output[0].startswith("1'b"):
                    raise TraceError(f"{where}: pin {model.output} of flop {name} is open")
                net = output[0]
                parity ^= model.inverting
                continue

            port = found[0][3]
            if (number, port) in entered:
                raise TraceError(f"{where}: the chain loops back to {name}.{port}")
            entered.add((number, port))
            inner = self.modules[cell]
            inner_flops, exit_port, inversion = self.segment(inner, port)
            flops += [((name,) + levels, parity ^ polarity) for levels, polarity in inner_flops]
            pin = base_name(exit_port)
            bits = pins.get(pin, ())
            port_bits = inner.port_bits[pin]
            if len(bits) != len(port_bits):
                raise TraceError(f"{where}: pin {pin} of {name} connects {len(bits)} of {len(port_bits)} bits")
            net = bits[port_bits.index(exit_port)]
            if net.startswith("1'b"):
                raise TraceError(f"{where}: {name}.{exit_port} is tied to a constant")
            parity ^= inversion

        self.segments[key] = result
        return result

    def scan_flops(self, module, counted=None):
        """Scan flops in a module and the modules below it."""
        counted = {} if counted is None else counted
        if module.name not in counted:
            total = 0
            for cell, _, _ in module.instances:
                if cell in self.modules:
                    total += self.scan_flops(self.modules[cell], counted)
                elif cell in self.cells and self.cells[cell].kind == "scan flop":
                    total += 1
            counted[module.name] = total
        return counted[module.name]


def trace(top, netlists, models):
    """Chains of a top module by number: scan_out port, inversion and flops as (path, polarity)."""
    cells = {}
    for path in models:
        read_models(path, cells)
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    if top not in modules:
        raise TraceError(f"no module {top} in {', '.join(netlists)}")
    module = modules[top]
    inputs = [bit for bit in module.port_bits.get(SCAN_IN, []) if module.ports[bit] == "input"]
    if not inputs:
        raise TraceError(f"{top} has no input port {SCAN_IN}")

    walk = Walk(modules, cells)
    chains = {}
    for bit in inputs:
        match = re.fullmatch(rf"{SCAN_IN}\[(\d+)\]", bit)
        flops, scan_out, inversion = walk.segment(module, bit)
        chains[int(match.group(1)) if match else 0] = {
            "scan_in": bit, "scan_out": scan_out, "inversion": inversion,
            "flops": [(instance_path(levels), polarity) for levels, polarity in flops]}
    return chains, walk.scan_flops(module)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist, repeated")
    parser.add_argument("--cells", action="append", required=True, help="Verilog model of cells or macros, repeated")
    parser.add_argument("--csv", help="flops of every chain as chain,position,instance,polarity")
    args = parser.parse_args()

    try:
        chains, scan_flops = trace(args.top, args.netlist, args.cells)
    except TraceError as error:
        print(f"scan_forward: ERROR {error}")
        return 1

    for number, chain in sorted(chains.items()):
        print(f"chain {number:2} {len(chain['flops']):4} flops {chain['scan_in']} to {chain['scan_out']} "
              f"{'inverting' if chain['inversion'] else 'non-inverting'}")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("chain,position,instance,polarity\n")
            for number, chain in sorted(chains.items()):
                for position, (path, polarity) in enumerate(chain["flops"]):
                    handle.write(f"{number},{position},{path},{polarity}\n")
    on_chains = sum(len(chain["flops"]) for chain in chains.values())
    print(f"{len(chains)} chains, {on_chains} flops, {scan_flops - on_chains} scan flops off the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
