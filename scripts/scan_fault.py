#!/usr/bin/env python3
"""Copy a routed netlist with one fault on a scan chain."""

import argparse
import re
import sys


def statement(text, name):
    """Start and end of the instance statement of a cell."""
    match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"scan_fault: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(\s*([^)]*?)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"scan_fault: {name} has no pin {pin}")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"(\." + pin + r"\()\s*[^)]*?\s*(\))", lambda m: m.group(1) + net + m.group(2),
                          text[start:end])
    if count != 1:
        raise SystemExit(f"scan_fault: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def clock_gate(text, name):
    """The clock gate that clocks a flop, through the buffers of its clock tree."""
    drivers = {}
    for match in re.finditer(r"^\s*((?:BUF|HB|INV|CKINV|ICG)\S*)\s+(\S+)\s*\(([^;]*)\);", text, re.MULTILINE):
        cell, instance, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
        output = pins.get("GCLK") if cell.startswith("ICG") else pins.get("Y")
        if output:
            drivers[output] = (cell, instance, pins)
    net = pin_net(text, name, "CLK")
    while net in drivers:
        cell, instance, pins = drivers[net]
        if cell.startswith("ICG"):
            return instance
        net = pins["A"]
    raise SystemExit(f"scan_fault: {name} is clocked through no clock gate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", required=True, help="chain, position and name of every flop")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop on the chain, 0 at scan_in")
    parser.add_argument("--fault", choices=("skip", "cut", "scan-enable", "clock-gate"), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chain = {}
    with open(args.flops) as handle:
        for line in handle:
            bit, position, name = line.split(maxsplit=2)
            if int(bit) == args.chain:
                chain[int(position)] = name.strip()
    if args.position not in chain or (args.fault == "skip" and args.position - 1 not in chain):
        raise SystemExit(f"scan_fault: chain {args.chain} has no flop {args.position}")
    flop = chain[args.position]
    with open(args.netlist) as handle:
        text = handle.read()

    # The flop before takes no part in the chain any more, so the chain
    # loses one flop and one inversion.
    if args.fault == "skip":
        skipped = chain[args.position - 1]
        net = pin_net(text, skipped, "SI")
        text = connect(text, flop, "SI", net)
        print(f"chain {args.chain}: {flop} takes scan input {net} of {skipped}, which leaves the chain")
    elif args.fault == "cut":
        text = connect(text, flop, "SI", "1'b0")
        print(f"chain {args.chain}: scan input of {flop} tied to 0")
    elif args.fault == "scan-enable":
        text = connect(text, flop, "SE", "1'b0")
        print(f"chain {args.chain}: scan enable of {flop} tied to 0")
    else:
        gate = clock_gate(text, flop)
        text = connect(text, gate, "SE", "1'b0")
        print(f"chain {args.chain}: test enable of clock gate {gate}, which clocks {flop}, tied to 0")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
