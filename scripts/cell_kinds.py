#!/usr/bin/env python3
"""Count the routed cells of a level by what added them."""

import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)|^PHY_EDGE")
MACRO = re.compile(r"^(fakeram|pb_bank$|pvt_sensor$)")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# Name prefixes of the cells that layout adds
ADDED = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("repeaters", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)")),
    ("restructured gates", re.compile(r"^remap\d")),
    ("scan output buffers", re.compile(r"^scan_out_buffer_\d")),
]


def fail(message):
    print(f"cell_kinds: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    # Modules kept whole by synthesis are expanded into the names that
    # layout gives their cells (instance/cell).
    modules = {}
    module = None
    header = re.compile(r"^\s*module\s+(\S+?)\s*\(")
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            start = header.match(line)
            if start:
                module = modules.setdefault(start.group(1), [])
                continue
            match = pattern.match(line)
            if module is not None and match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                module.append((plain(match.group(2)), match.group(1)))
    if top not in modules:
        fail(f"no module {top} in {path}")

    cells = {}

    def expand(name, prefix):
        for instance, master in modules[name]:
            if master in modules:
                expand(master, f"{prefix}{instance}/")
            else:
                cells[prefix + instance] = master

    expand(top, "")
    if not cells:
        fail(f"no cell in {path}")
    return cells


def read_def(path):
    cells = {}
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[plain(fields[1])] = fields[2]
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if declared != len(cells):
        fail(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


def kind_of(name, master):
    if master.startswith("TIE"):
        return "tie cells"
    leaf = name.rsplit("/", 1)[-1]
    for kind, pattern in ADDED:
        if pattern.match(leaf):
            return kind
    return None


def main():
    if len(sys.argv) != 4:
        fail("usage: cell_kinds.py LEVEL SYNTH_NETLIST ROUTED_DEF")
    level, netlist_path, def_path = sys.argv[1:]
    synthesized = read_netlist(netlist_path, level)
    routed = read_def(def_path)

    synth_logic = {n: m for n, m in synthesized.items() if not MACRO.match(m)}
    counts = Counter()
    slvt = Counter()
    unknown = []
    for name, master in routed.items():
        if PHYSICAL.match(master):
            counts["fill, taps and end caps"] += 1
            continue
        if MACRO.match(master):
            counts["macros"] += 1
            continue
        if name in synth_logic:
            before = synth_logic[name]
            if before == master:
                kind = "synthesized, unchanged"
            elif master.startswith("SDF") and before.startswith("DFF"):
                kind = "synthesized, swapped to scan flops"
            else:
                kind = "synthesized, resized"
        else:
            kind = kind_of(name, master)
            if kind is None:
                unknown.append((name, master))
                continue
        counts[kind] += 1
        if master.endswith(SLVT_SUFFIX):
            slvt[kind] += 1
    removed = sum(1 for name in synth_logic if name not in routed)

    if unknown:
        for name, master in unknown[:20]:
            print(f"cell_kinds: unclassified cell {name} ({master})")
        fail(f"{len(unknown)} routed cells of no known kind")

    logic = sum(v for k, v in counts.items() if k not in ("fill, taps and end caps", "macros"))
    order = ["synthesized, unchanged", "synthesized, resized", "synthesized, swapped to scan flops",
             "hold buffers", "repeaters", "port buffers", "clock tree", "restructured gates", "scan output buffers", "tie cells"]
    print(f"level {level}")
    print(f"synthesized logic cells {len(synth_logic)}")
    print(f"synthesized cells removed by layout {removed}")
    for kind in order:
        print(f"{kind} {counts[kind]}")
    print(f"routed logic cells {logic}")
    for kind in order:
        print(f"SLVT among {kind} {slvt[kind]}")
    print(f"SLVT among routed logic cells {sum(slvt.values())}")
    print(f"macros {counts['macros']}")
    print(f"fill, taps and end caps {counts['fill, taps and end caps']}")
    check = len(synth_logic) - removed + sum(counts[k] for k in order[3:])
    if check != logic:
        fail(f"counts do not add up: {check} against {logic}")


if __name__ == "__main__":
    main()
