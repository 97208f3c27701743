#!/usr/bin/env python3
"""Check of the hand-off's scan description against the chains traced for the scan shift
and, given the netlists, against a forward walk of the chains from their scan inputs."""

import argparse
import os
import re
import sys

from scan_forward import TraceError, trace

TOP = "pb_top"
CHAINS = 41
CLOCKS = ("clk", "sens_clk")

NAME = r'"([^"]+)"'
BLOCKS = ("Header", "Signals", "SignalGroups", "ScanStructures")
CHAIN_STATEMENTS = {
    "ScanLength": re.compile(r"ScanLength (\d+);"),
    "ScanIn": re.compile(rf"ScanIn {NAME};"),
    "ScanOut": re.compile(rf"ScanOut {NAME};"),
    "ScanInversion": re.compile(r"ScanInversion ([01]);"),
    "ScanMasterClock": re.compile(rf"ScanMasterClock {NAME};"),
}


class ReadError(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ReadError(f"{path} is empty")
    with open(path) as handle:
        return handle.read().splitlines()


# STIL description
def read_stil(path):
    lines = lines_of(path)
    if lines[0] != "STIL 1.0;":
        raise ReadError(f"{path}:1: no 'STIL 1.0;' statement")
    signals = {}
    groups = {}
    chains = {}
    seen = []
    block = None
    chain = None
    cells = None

    for number, raw in enumerate(lines[1:], start=2):
        line = raw.strip()
        where = f"{path}:{number}"

        if cells is not None:
            match = re.fullmatch(rf"(!?){NAME}", line)
            if match:
                cells.append((match.group(2), match.group(1) == "!"))
            elif line == ";":
                chain["cells"] = cells
                cells = None
            else:
                raise ReadError(f"{where}: unexpected line in ScanCells: {line}")
            continue

        if chain is not None:
            statement = line.split(" ", 1)[0]
            if line == "}":
                missing = [name for name in list(CHAIN_STATEMENTS) + ["ScanCells"] if name not in chain]
                if missing:
                    raise ReadError(f"{where}: chain {chain['name']} has no {', '.join(missing)}")
                chain = None
            elif line == "ScanCells" and "ScanCells" not in chain:
                chain["ScanCells"] = True
                cells = []
            elif statement in CHAIN_STATEMENTS and statement not in chain:
                match = CHAIN_STATEMENTS[statement].fullmatch(line)
                if not match:
                    raise ReadError(f"{where}: malformed {statement}: {line}")
                chain[statement] = match.group(1)
            else:
                raise ReadError(f"{where}: unexpected line in chain {chain['name']}: {line}")
            continue

        if block is None:
            if not line or line.startswith("//"):
                continue
            match = re.fullmatch(r"(\w+) \{", line)
            if not match or match.group(1) not in BLOCKS or match.group(1) in seen:
                raise ReadError(f"{where}: unexpected line outside a block: {line}")
            block = match.group(1)
            seen.append(block)
            continue

        if line == "}":
            block = None
        elif block == "Header":
            if not re.fullmatch(rf"(Title|Source) {NAME};", line):
                raise ReadError(f"{where}: unexpected line in Header: {line}")
        elif block == "Signals":
            match = re.fullmatch(rf"{NAME} (In|Out);", line)
            if not match or match.group(1) in signals:
                raise ReadError(f"{where}: unexpected line in Signals: {line}")
            signals[match.group(1)] = match.group(2)
        elif block == "SignalGroups":
            match = re.fullmatch(rf"{NAME} = '(.+)';", line)
            if not match or match.group(1) in groups:
                raise ReadError(f"{where}: unexpected line in SignalGroups: {line}")
            members = match.group(2).split(" + ")
            if not all(re.fullmatch(NAME, member) for member in members):
                raise ReadError(f"{where}: malformed group {match.group(1)}")
            groups[match.group(1)] = [member.strip('"') for member in members]
        elif block == "ScanStructures":
            match = re.fullmatch(rf'ScanChain "chain_(\d+)" \{{', line)
            if not match or int(match.group(1)) in chains:
                raise ReadError(f"{where}: unexpected line in ScanStructures: {line}")
            chain = {"name": f"chain_{match.group(1)}"}
            chains[int(match.group(1))] = chain

    if block is not None or chain is not None or cells is not None:
        raise ReadError(f"{path}: ends inside a block")
    if seen != list(BLOCKS):
        raise ReadError(f"{path}: blocks {', '.join(seen)} instead of {', '.join(BLOCKS)}")
    return signals, groups, chains


# CSV description
def read_csv(path):
    lines = lines_of(path)
    rows = {}
    header = False
    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        if not header:
            if line.startswith("# "):
                continue
            if line != "chain,position,instance,polarity":
                raise ReadError(f"{where}: expected the column names, found: {line}")
            header = True
            continue
        match = re.fullmatch(r"(\d+),(\d+),([^,\s\"]+),([01])", line)
        if not match:
            raise ReadError(f"{where}: unexpected row: {line}")
        chain, position = int(match.group(1)), int(match.group(2))
        flops = rows.setdefault(chain, [])
        if list(rows)[-1] != chain or position != len(flops):
            raise ReadError(f"{where}: chain {chain} position {position} out of order")
        flops.append((match.group(3), int(match.group(4))))
    if not rows:
        raise ReadError(f"{path}: no rows")
    return rows


# Traced chains of the scan shift
def read_trace(chains_path, flops_path):
    traced = {}
    pattern = re.compile(r"chain (\d+) (\S+) (\d+) flops (\d+) inverters (inverting|non-inverting) (\S+) \.\.\. (\S+)")
    for number, line in enumerate(lines_of(chains_path), start=1):
        match = pattern.fullmatch(line)
        if not match or int(match.group(1)) in traced:
            raise ReadError(f"{chains_path}:{number}: unexpected line: {line}")
        traced[int(match.group(1))] = {
            "clock": match.group(2), "length": int(match.group(3)), "inverters": int(match.group(4)),
            "inverts": int(match.group(5) == "inverting"), "ends": (match.group(6), match.group(7)),
            "flops": []}

    for number, line in enumerate(lines_of(flops_path), start=1):
        match = re.fullmatch(r"(\d+) (\d+) (\S+)", line)
        chain = traced.get(int(match.group(1))) if match else None
        if chain is None or int(match.group(2)) != len(chain["flops"]):
            raise ReadError(f"{flops_path}:{number}: unexpected line: {line}")
        chain["flops"].append(match.group(3))

    for bit, chain in traced.items():
        flops = chain["flops"]
        if not flops or len(flops) != chain["length"] or (flops[0], flops[-1]) != chain["ends"]:
            raise ReadError(f"{flops_path} and {chains_path} disagree on chain {bit}")
    return traced


def described_name(traced):
    """A traced name such as \\g_bank[0].u_bank/\\write_data[289]$_DFF_P_ as the description writes it."""
    levels = []
    rest = traced
    while rest:
        if rest.startswith("\\"):
            end = rest.find("/\\", 1)
            level, rest = (rest[1:], "") if end < 0 else (rest[1:end], rest[end + 1:])
        else:
            level, _, rest = rest.partition("/")
        levels.append(level.replace("/", "\\/"))
    return "/".join(levels)


def implied_inverters(polarities, inverts):
    """Fewest inverters that give these polarities and the chain's inversion."""
    count = polarities[0]
    for before, after in zip(polarities, polarities[1:]):
        count += before == after
    return count + (inverts ^ polarities[-1] ^ 1)


def compare(stil, csv_rows, traced):
    signals, groups, chains = stil
    results = []

    def item(ok, text):
        results.append((ok, text))

    scan_in = [f"scan_in[{bit}]" for bit in range(CHAINS)]
    scan_out = [f"scan_out[{bit}]" for bit in range(CHAINS)]
    expected = {name: "In" for name in (*CLOCKS, "scan_en", *scan_in)} | {name: "Out" for name in scan_out}
    item(signals == expected, f"signals: {len(signals)} declared, {len(expected)} expected "
                              f"(clk, sens_clk, scan_en, scan_in[40:0], scan_out[40:0])")
    item(groups.get("scan_inputs") == scan_in and groups.get("scan_outputs") == scan_out
         and sorted(groups.get("shift_clocks", [])) == sorted(CLOCKS),
         f"signal groups: {', '.join(groups)}")
    item(len(chains) == CHAINS and len(traced) == CHAINS and len(csv_rows) == CHAINS,
         f"chain count: {len(chains)} in the STIL file, {len(csv_rows)} in the CSV, "
         f"{len(traced)} traced, {CHAINS} expected")

    for bit in sorted(set(range(CHAINS)) | set(chains) | set(traced)):
        chain = chains.get(bit)
        reference = traced.get(bit)
        if chain is None or reference is None:
            item(False, f"chain {bit}: {'not traced' if chain else 'not described'}")
            continue

        ends = (chain["ScanIn"], chain["ScanOut"])
        item(ends == (f"scan_in[{bit}]", f"scan_out[{bit}]"), f"chain {bit} ends: {ends[0]} to {ends[1]}")

        clock = chain["ScanMasterClock"]
        item(clock == reference["clock"] and clock in CLOCKS, f"chain {bit} clock: {clock}, traced {reference['clock']}")

        length = int(chain["ScanLength"])
        item(length == len(chain["cells"]) == reference["length"],
             f"chain {bit} length: {length}, {len(chain['cells'])} cells listed, {reference['length']} traced")

        names = [name for name, _ in chain["cells"]]
        wanted = [described_name(name) for name in reference["flops"]]
        wrong = [position for position, (name, want) in enumerate(zip(names, wanted)) if name != want]
        wrong += list(range(min(len(names), len(wanted)), max(len(names), len(wanted))))
        if wrong:
            first = wrong[0]
            item(False, f"chain {bit} flops: {len(wrong)} positions differ from the trace, first at {first}: "
                        f"{names[first] if first < len(names) else '(none)'} where the trace has "
                        f"{wanted[first] if first < len(wanted) else '(none)'}")
        else:
            item(True, f"chain {bit} flops: {len(names)} names in the traced order")

        inverts = int(chain["ScanInversion"])
        item(inverts == reference["inverts"], f"chain {bit} inversion: {inverts}, traced {reference['inverts']}")

        polarities = []
        polarity = 0
        for _, bang in chain["cells"]:
            polarity ^= bang
            polarities.append(polarity)
        if polarities:
            implied = implied_inverters(polarities, reference["inverts"])
            traced_count = reference["inverters"]
            item(implied <= traced_count and implied % 2 == traced_count % 2,
                 f"chain {bit} polarities: last flop {polarities[-1]}, inversion {reference['inverts']}, "
                 f"{implied} inverters implied, {traced_count} traced")
        else:
            item(False, f"chain {bit} polarities: no cells")

        rows = csv_rows.get(bit, [])
        listed = [(name, polarity) for name, polarity in zip(names, polarities)]
        mismatched = sum(row != cell for row, cell in zip(rows, listed)) + abs(len(rows) - len(listed))
        item(mismatched == 0, f"chain {bit} CSV: {len(rows)} rows, {mismatched} differ from the STIL cells")
    return results


def entry(listed, position):
    return listed[position] if position < len(listed) else (None, None)


def compare_forward(stil, csv_rows, forward):
    """Every chain's order and polarities against a forward walk of the netlists."""
    chains = stil[2]
    walked, scan_flops = forward
    results = []

    for bit in sorted(set(chains) | set(walked)):
        chain = chains.get(bit)
        reference = walked.get(bit)
        if chain is None:
            results.append((False, f"chain {bit} forward trace: not described"))
            continue
        if reference is None:
            results.append((False, f"chain {bit} forward trace: no scan_in[{bit}] in the netlist"))
            continue

        described = []
        polarity = 0
        for name, bang in chain["cells"]:
            polarity ^= bang
            described.append((name, polarity))
        rows = csv_rows.get(bit, [])
        flops = reference["flops"]
        length = max(len(described), len(rows), len(flops))
        differ = [position for position in range(length)
                  if not entry(described, position) == entry(rows, position) == entry(flops, position)]

        problems = []
        if differ:
            first = differ[0]
            count = f"{len(differ)} positions differ" if len(differ) > 1 else "1 position differs"
            shown = [f"{name} polarity {polarity}" if name is not None else "(none)"
                     for name, polarity in (entry(listed, first) for listed in (described, rows, flops))]
            problems.append(f"{count}, first at {first}: STIL {shown[0]}, CSV {shown[1]}, netlist {shown[2]}")
        if chain["ScanOut"] != reference["scan_out"]:
            problems.append(f"reaches {reference['scan_out']}, described {chain['ScanOut']}")
        if int(chain["ScanInversion"]) != reference["inversion"]:
            problems.append(f"inversion {reference['inversion']}, described {chain['ScanInversion']}")
        if problems:
            results.append((False, f"chain {bit} forward trace: {'; '.join(problems)}"))
        else:
            results.append((True, f"chain {bit} forward trace: {len(flops)} flops to {reference['scan_out']}, "
                                  f"inversion {reference['inversion']}, order and polarities as described"))

    on_chains = sum(len(chain["flops"]) for chain in walked.values())
    results.append((on_chains == scan_flops, f"forward trace: {on_chains} of the netlist's {scan_flops} scan flops "
                                             f"on the chains"))
    return results


def run(results, step):
    """One step of the check, whose stop becomes a failed line."""
    try:
        results += step()
    except (ReadError, TraceError) as error:
        results.append((False, str(error)))
    except Exception as error:
        results.append((False, f"check stopped: {type(error).__name__}: {error}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", required=True, help="scan description in STIL")
    parser.add_argument("--csv", required=True, help="the same chains as CSV")
    parser.add_argument("--chains", required=True, help="chains.txt of the scan shift's trace")
    parser.add_argument("--flops", required=True, help="flops.txt of the scan shift's trace")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist to walk forward from the scan inputs, top first, repeated")
    parser.add_argument("--cells", action="append", default=[],
                        help="Verilog model that gives the pins of cells and macros, repeated")
    args = parser.parse_args()
    if bool(args.netlist) != bool(args.cells):
        parser.error("--netlist and --cells go together")

    results = []
    described = []

    def read_description():
        stil = read_stil(args.stil)
        csv_rows = read_csv(args.csv)
        described.extend((stil, csv_rows))
        return [(True, f"read {args.stil}: {len(stil[2])} chains"),
                (True, f"read {args.csv}: {sum(len(rows) for rows in csv_rows.values())} rows")]

    def check_against_shift():
        traced = read_trace(args.chains, args.flops)
        return [(True, f"read {args.chains} and {args.flops}: {len(traced)} chains")] + compare(*described, traced)

    def check_against_netlists():
        try:
            forward = trace(TOP, args.netlist, args.cells)
        except TraceError as error:
            raise TraceError(f"forward trace: {error}")
        return [(True, f"forward trace of {' and '.join(args.netlist)}: {len(forward[0])} chains")] \
            + compare_forward(*described, forward)

    run(results, read_description)
    if described:
        run(results, check_against_shift)
        if args.netlist:
            run(results, check_against_netlists)

    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
    failures = sum(not ok for ok, _ in results)
    print(f"check-handoff scan: FAIL ({failures} failed)" if failures else "check-handoff scan: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
