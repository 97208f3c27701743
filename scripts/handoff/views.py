#!/usr/bin/env python3
"""Hand-off views of pb_top written from its routed layout, and their check."""

import csv
import json
import re
import sys
import tomllib

DBU = 1000.0
SOUTH_ORDER = ["wr0_", "rd0_", "wr1_", "rd1_", "hd0_", "hd1_", "rq0_", "rq1_"]
GRID_LAYERS = ("M8", "M9")


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


# Routed DEF pins
def read_def_pins(path):
    pins = {}
    die = None
    inside = False
    declared = None
    entry = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / DBU, numbers[1] / DBU, numbers[2] / DBU, numbers[3] / DBU)
            if line.startswith("PINS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+) \+ NET \S+ \+ DIRECTION (\S+)", line)
            if start:
                entry = {"name": start.group(1).replace("\\", ""), "direction": start.group(2).lower()}
                pins[entry["name"]] = entry
                continue
            layer = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer and entry is not None:
                entry["layer"] = layer.group(1)
                entry["box"] = [int(layer.group(i)) for i in range(2, 6)]
            place = re.match(r"\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place and entry is not None:
                x, y = int(place.group(2)), int(place.group(3))
                if place.group(4) != "N":
                    fail(f"pin {entry['name']} has orientation {place.group(4)}, only N is read")
                x0, y0, x1, y1 = entry["box"]
                entry["rect"] = ((x + x0) / DBU, (y + y0) / DBU, (x + x1) / DBU, (y + y1) / DBU)
    if die is None or declared is None:
        fail(f"no DIEAREA or PINS section in {path}")
    signal = {n: p for n, p in pins.items() if "rect" in p}
    if declared != len(pins):
        fail(f"{path} declares {declared} pins and lists {len(pins)}")
    for name, pin in pins.items():
        if "rect" not in pin and pin["direction"] != "inout":
            fail(f"pin {name} has no placed shape in {path}")
    return signal, die


def side_of(rect, die):
    x0, y0, x1, y1 = rect
    gaps = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
    side = min(gaps, key=gaps.get)
    if gaps[side] > 0.5:
        fail(f"pin at {rect} is not on an edge")
    return side


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def neighbour_order(names):
    """South pins in the neighbour's order: each group's buses bit 0 first,
    then its valid and ready, as the pin placement gives them."""
    order = []
    for prefix in SOUTH_ORDER:
        group = [n for n in names if n.startswith(prefix)]
        buses = sorted([n for n in group if "[" in n], key=bus_key)
        singles = [n for n in group if "[" not in n]
        singles.sort(key=lambda n: ("valid", "ready").index(n[len(prefix):]) if n[len(prefix):] in ("valid", "ready") else 9)
        order += buses + singles
    return order


def write_pins(def_path, out_path):
    pins, die = read_def_pins(def_path)
    south = [n for n, p in pins.items() if side_of(p["rect"], die) == "south"]
    index = {n: i for i, n in enumerate(neighbour_order(south))}
    with open(out_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "direction", "side", "layer", "x_um", "y_um", "neighbour_index"])
        for name in sorted(pins, key=lambda n: (side_of(pins[n]["rect"], die), pins[n]["rect"][0], pins[n]["rect"][1])):
            pin = pins[name]
            x0, y0, x1, y1 = pin["rect"]
            writer.writerow([name, pin["direction"], side_of(pin["rect"], die), pin["layer"],
                             f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}", index.get(name, "")])
    print(f"handoff: {len(pins)} pins written to {out_path}")


# Abstract LEF
def write_lef(abstract_path, out_path):
    """Keep the abstract but give the supply pins only their grid shapes on
    M8 and M9, where the chip's bumps land; M1 to M7 stay obstructed."""
    out = []
    supply = False
    keep_layer = True
    with open(abstract_path) as lef:
        for line in lef:
            pin = re.match(r"\s*PIN (\S+)", line)
            if pin:
                supply = False
            if re.match(r"\s*USE (POWER|GROUND)", line):
                supply = True
            layer = re.match(r"\s*LAYER (\S+)", line)
            if supply and layer:
                keep_layer = layer.group(1) in GRID_LAYERS
            if re.match(r"\s*END\s*$", line) or re.match(r"\s*END \S+", line):
                keep_layer = True
            if supply and not keep_layer:
                continue
            out.append(line)
    with open(out_path, "w") as lef:
        lef.writelines(out)
    print(f"handoff: abstract written to {out_path}")


def read_lef_pins(path):
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            start = re.match(r"\s*PIN (\S+)", line)
            if start:
                name = start.group(1)
                pins[name] = {"shapes": []}
                continue
            if name is None:
                continue
            use = re.match(r"\s*USE (\S+) ;", line)
            if use:
                pins[name]["use"] = use.group(1)
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                pins[name]["shapes"].append((layer, tuple(float(rect.group(i)) for i in range(1, 5))))
            if re.match(rf"\s*END {re.escape(name)}\s*$", line):
                name = None
    if not pins:
        fail(f"no PIN in {path}")
    return pins


# Budgets
def sdc_budgets(path):
    """Input and output delays of each port group, read from the SDC's own
    lines: 'set name [get_ports {...}]' and set_input_delay/set_output_delay."""
    groups = {}
    rows = []
    loop_ports = {"clk_scan_inputs": "scan_in[0..39]", "clk_scan_outputs": "scan_out[0..39]"}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            named = re.match(r"set (\w+) \[get_ports \{([^}]*)\}\]", line)
            if named:
                groups[named.group(1)] = named.group(2)
                continue
            delay = re.match(r"set_(input|output)_delay (.*?) -(max|min) (\S+) (.*)$", line)
            if not delay:
                if line.startswith(("set_input_delay", "set_output_delay")):
                    fail(f"{path}:{number}: unparsed delay line: {line}")
                continue
            target = delay.group(5).strip()
            variable = re.match(r"\$(\w+)$", target)
            ports = re.match(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]$", target)
            if variable and variable.group(1) in groups:
                target = groups[variable.group(1)]
            elif variable and variable.group(1) in loop_ports:
                target = loop_ports[variable.group(1)]
            elif ports:
                target = ports.group(1) or ports.group(2)
            else:
                fail(f"{path}:{number}: port list not read: {target}")
            reference = "the mean clock arrival" if "outside" in delay.group(2) or "at_mean_arrival" in delay.group(2) else delay.group(2)
            clock = "sens_clk" if "sens" in delay.group(2) else "clk"
            rows.append((delay.group(1), target, delay.group(3), float(delay.group(4)), clock, reference))
    if not rows:
        fail(f"no port delay in {path}")
    return rows


def write_budgets(out_path, top_report, bank_toml, sdc_paths):
    report = json.load(open(top_report))
    figures = report["figures"]
    lines = ["pb_top port budgets", "===================", "",
             "Written by make handoff from the top's mode constraints and the sign-off",
             f"report of the routed top (sign-off {report['version']}). Times in ps.", ""]
    for mode, path in sdc_paths:
        lines += [f"Mode {mode}", "-" * (5 + len(mode)), "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Direction", "     - Ports", "     - Clock", "     - Max", "     - Min"]
        merged = {}
        for direction, ports, bound, value, clock, reference in sdc_budgets(path):
            merged.setdefault((direction, ports, clock), {})[bound] = value
        for (direction, ports, clock), bounds in merged.items():
            lines += [f"   * - {direction}", f"     - ``{ports}``", f"     - {clock}",
                      f"     - {bounds.get('max', '')}", f"     - {bounds.get('min', '')}"]
        lines.append("")
    lines += ["Input and output delays count from the mean arrival of the block's own",
              "clock tree at its registers. The chip's tree must reach the block's clock",
              "pins that much earlier than its own registers at the same edge:", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Clock", "     - Mode", "     - SS", "     - TT", "     - FF"]
    for clock in ("clk", "sens_clk"):
        for mode in ("func", "shift"):
            keys = [f"clock_arrival_{clock}_{mode}_{corner}_ns" for corner in ("SS", "TT", "FF")]
            if not all(k in figures for k in keys):
                fail(f"{top_report} has no clock arrival of {clock} in mode {mode}")
            lines += [f"   * - {clock}", f"     - {mode}"] + [f"     - {figures[k] * 1000:.1f}" for k in keys]
    lines += ["", "Bank budgets (each ``pb_bank`` instance)", "----------------------------------------", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Ports", "     - Modes", "     - Input min, max (ns)", "     - Output min, max (ns)"]
    bank = tomllib.load(open(bank_toml, "rb"))
    ports = bank.get("timing", {}).get("port", [])
    if not ports:
        fail(f"no [[timing.port]] in {bank_toml}")
    for entry in ports:
        lines += [f"   * - ``{' '.join(entry['name'])}``", f"     - {', '.join(entry['modes'])}",
                  f"     - {entry.get('input_ns', '')}", f"     - {entry.get('output_ns', '')}"]
    lines.append("")
    with open(out_path, "w") as out:
        out.write("\n".join(lines))
    print(f"handoff: budgets written to {out_path}")


# Slow model against the routed top
# The models come from the layout flow's own extraction and the routed top is
# timed here with sign-off's, whose clock tree reads about 15 ps slower, so
# the arcs may differ by that much and a little more.
ARC_TOLERANCE_PS = 20.0


def liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"no pin {pin} in the model")
    ends = [e for e in (text.find("\n    pin(", start + 10), text.find("\n    bus(", start + 10)) if e > 0]
    return text[start:min(ends) if ends else len(text)]


def first_value(block, table):
    match = re.search(table + r"\(\w+\) \{\s*values\(\"([-\d.]+)", block)
    if not match:
        fail(f"no {table} table in the model's block")
    return float(match.group(1))


def arcs(lib_path, timing_path, period_ps):
    text = open(lib_path).read()
    measured = {}
    with open(timing_path) as timing:
        for line in timing:
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed line in {timing_path}: {line.strip()}")
            measured[tuple(fields[:3])] = float(fields[3])
    if not measured:
        fail(f"no timing in {timing_path}")
    failures = 0
    for port in sorted({key[0] for key in measured}):
        groups = re.split(r"\n\s*timing\(\) \{", liberty_pin(text, port))[1:]
        for kind in ("setup", "max", "min"):
            for edge in ("rise", "fall"):
                if (port, kind, edge) not in measured:
                    continue
                sta = measured[(port, kind, edge)]
                if kind == "setup":
                    group = [g for g in groups if "timing_type : setup_rising" in g]
                    if not group:
                        fail(f"no setup arc at {port}")
                    model = first_value(group[0], f"{edge}_constraint")
                    routed = period_ps - sta
                    what = "setup constraint"
                else:
                    edges = [g for g in groups if "timing_type : rising_edge" in g]
                    early = [g for g in edges if "sdf_cond" in g]
                    late = [g for g in edges if "sdf_cond" not in g]
                    group = early if kind == "min" else late
                    if not group:
                        fail(f"no {kind} clock-to-output arc at {port}")
                    model = first_value(group[0], f"cell_{edge}")
                    routed = sta
                    what = f"clock to output, {'early' if kind == 'min' else 'late'}"
                difference = model - routed
                ok = abs(difference) <= ARC_TOLERANCE_PS
                failures += 0 if ok else 1
                print(f"{'PASS' if ok else 'FAIL'}  {port} {what} {edge}: model {model:.1f} ps, "
                      f"routed {routed:.1f} ps, difference {difference:+.1f} (tolerance {ARC_TOLERANCE_PS:.0f})")
    print(f"check-handoff arcs: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


# Check
def check(def_path, lef_path, pins_path):
    failures = 0

    def item(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        failures += 0 if ok else 1

    routed, die = read_def_pins(def_path)
    lef = read_lef_pins(lef_path)
    signal = {n: p for n, p in lef.items() if p.get("use", "SIGNAL") == "SIGNAL"}
    missing = sorted(set(routed) - set(signal))
    extra = sorted(set(signal) - set(routed))
    item(not missing and not extra, f"LEF signal pins against the routed DEF: {len(signal)} and {len(routed)}"
         + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    moved = []
    for name, pin in routed.items():
        if name not in signal:
            continue
        shapes = signal[name]["shapes"]
        same = any(layer == pin["layer"] and all(abs(a - b) < 0.0015 for a, b in zip(rect, pin["rect"]))
                   for layer, rect in shapes)
        if not same:
            moved.append(name)
    item(not moved, f"LEF pin layers and rectangles equal the routed DEF's: {len(moved)} differ"
         + (f" ({', '.join(moved[:5])})" if moved else ""))
    supplies = {n: p for n, p in lef.items() if p.get("use") in ("POWER", "GROUND")}
    low = [n for n, p in supplies.items() if any(layer not in GRID_LAYERS for layer, _ in p["shapes"])]
    item(set(supplies) == {"VDD", "VSS", "VDD_SENSOR"} and not low and all(p["shapes"] for p in supplies.values()),
         f"supply pins {sorted(supplies)} only on {'/'.join(GRID_LAYERS)}")

    south = sorted((p["rect"][0], n) for n, p in routed.items() if side_of(p["rect"], die) == "south")
    west_to_east = [n for _, n in south]
    expected = neighbour_order(west_to_east)
    first = next((i for i, (a, b) in enumerate(zip(west_to_east, expected)) if a != b), None)
    item(len(expected) == len(west_to_east) and first is None,
         f"south pins west to east in the neighbour's order: {len(west_to_east)} pins"
         + ("" if first is None else f", first difference at {first}: {west_to_east[first]} where {expected[first]} belongs"))
    bad_groups = [n for n in west_to_east if not n.startswith(tuple(SOUTH_ORDER))]
    item(not bad_groups, f"every south pin belongs to a neighbour's group: {len(bad_groups)} do not")

    with open(pins_path) as table:
        rows = list(csv.DictReader(table))
    by_name = {r["pin"]: r for r in rows}
    wrong = []
    for index, name in enumerate(expected):
        row = by_name.get(name)
        if row is None or row["neighbour_index"] != str(index) or row["side"] != "south":
            wrong.append(name)
    item(len(rows) == len(routed) and not wrong,
         f"pin order table: {len(rows)} pins, {len(wrong)} south pins with a wrong index"
         + (f" ({', '.join(wrong[:5])})" if wrong else ""))

    print(f"check-handoff: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


def main():
    if len(sys.argv) < 2:
        fail("usage: views.py pins|lef|budgets|arcs|check ...")
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "pins" and len(arguments) == 2:
        write_pins(*arguments)
    elif command == "lef" and len(arguments) == 2:
        write_lef(*arguments)
    elif command == "budgets" and len(arguments) == 5:
        out, report, bank, func, shift = arguments
        write_budgets(out, report, bank, [("func", func), ("shift", shift)])
    elif command == "arcs" and len(arguments) == 3:
        sys.exit(arcs(arguments[0], arguments[1], float(arguments[2])))
    elif command == "check" and len(arguments) == 3:
        sys.exit(check(*arguments))
    else:
        fail(f"bad arguments for {command}: {arguments}")


if __name__ == "__main__":
    main()
