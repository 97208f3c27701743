#!/usr/bin/env python3
"""Hand-off views of pb_top written from its routed layout, and their check."""

import csv
import json
import re
import sys
import tomllib

DBU = 1000.0
# The neighbours' groups west to east, with clk between rd0_ and wr1_ since
# release 1.2
SOUTH_ORDER = ["wr0_", "rd0_", "clk", "wr1_", "rd1_", "hd0_", "hd1_", "rq0_", "rq1_"]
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
    title = "pb_top port budgets, 1.2 GHz grade" if "_1200" in bank_toml else "pb_top port budgets"
    lines = [title, "=" * len(title), "",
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


# Hand-off SDCs against sign-off
def slacks(report_path, folder, tolerance, grade=""):
    """Each mode's SDC of one grade against its sign-off report. The 1.2 GHz
    grade (suffix _1200) has a functional SDC of its own, and its shift mode
    is the other grade's."""
    figures = json.load(open(report_path))["figures"]
    failures = 0
    for mode in ("func",) if grade else ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            name = f"{mode}{grade}_{corner}"
            path = f"{folder}/slack_{name}.txt"
            try:
                lines = [line.split() for line in open(path) if line.strip()]
            except OSError:
                fail(f"no slacks in {path}")
            measured = {}
            for fields in lines:
                if len(fields) != 3 or fields[0] not in ("setup", "hold"):
                    fail(f"unparsed line in {path}: {' '.join(fields)}")
                measured[fields[0]] = (float(fields[1]), fields[2])
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures or side not in measured:
                    fail(f"no {side} slack of {mode} at {corner} in {report_path} or {path}")
                signed_off = figures[key] * 1000
                value, endpoint = measured[side]
                ok = abs(value - signed_off) <= tolerance
                failures += 0 if ok else 1
                print(f"{'PASS' if ok else 'FAIL'}  sdc/pb_top_{name}.sdc {side}: {value:.2f} ps at {endpoint}, "
                      f"sign-off {signed_off:.2f} ps, difference {value - signed_off:+.2f} (tolerance {tolerance:g})")
    print(f"check-handoff sdc: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


def arcs_sdc(source, out_path):
    """The hand-off SDC without budgets, drivers or multicycle paths: the
    arcs are measured from a zero input delay, and a model holds no
    exception, which the chip's own SDC carries."""
    dropped = ("set_driving_cell", "set_input_delay", "set_output_delay", "set_multicycle_path")
    kept = []
    skipping = False
    continued = False
    for line in open(source):
        if not continued:
            skipping = line.startswith(dropped)
        continued = line.rstrip("\n").endswith("\\")
        if not skipping:
            kept.append(line)
    if not any(line.startswith("create_clock") for line in kept):
        fail(f"no clock in {source}")
    with open(out_path, "w") as out:
        out.writelines(kept)


# Models against the routed top
# Error budget of the arc check, set before the whole sample was measured.
# The model and the measurement read the same netlist, parasitics, Liberty
# and constraints, so what is left is how the model stores the timing: table
# values rounded to 0.01 ps, interpolation between the slew points of a
# bank's clock-tree table (under 0.1 ps for tables that are close to
# linear), and the delay calculator of another build in the model writer
# (1 ps allowed). Two picoseconds cover all of it twice over.
ARC_TOLERANCE_PS = 2.0


def liberty_groups(text):
    """Nested Liberty groups as (name, argument, body text, children)."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    def parse(start, end):
        groups = []
        position = start
        while True:
            match = pattern.search(text, position, end)
            if not match:
                return groups
            depth = 1
            cursor = match.end()
            while depth:
                opening = text.find("{", cursor, end)
                closing = text.find("}", cursor, end)
                if closing < 0:
                    fail(f"unbalanced braces in group {match.group(1)}")
                if 0 <= opening < closing:
                    depth += 1
                    cursor = opening + 1
                else:
                    depth -= 1
                    cursor = closing + 1
            body_start, body_end = match.end(), cursor - 1
            groups.append((match.group(1), match.group(2).strip().strip('"'), body_start, body_end,
                           parse(body_start, body_end)))
            position = cursor
    return parse(0, len(text))


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


class Model:
    def __init__(self, path):
        self.text = open(path).read()
        top = liberty_groups(self.text)
        if len(top) != 1 or top[0][0] != "library":
            fail(f"{path} holds no single library group")
        self.templates = {}
        self.pins = {}
        self.limits = {}
        for name, argument, start, end, children in top[0][4]:
            if name == "lu_table_template":
                self.templates[argument] = self.indices(start, end, children)
            if name == "cell":
                self.read_cell(children)
        if not self.pins:
            fail(f"no pins in {path}")

    def attribute(self, start, end, key):
        match = re.search(rf"\b{key}\s*:\s*\"?([^\";\n]+)\"?\s*;", self.text[start:end])
        return match.group(1).strip() if match else None

    def indices(self, start, end, children):
        body = self.text[start:end]
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
        return variables, indices

    def read_cell(self, children):
        for name, argument, start, end, grandchildren in children:
            if name == "bus":
                self.read_cell(grandchildren)
            if name == "pin":
                limit = re.match(r"[^{}]*?\bmax_capacitance\s*:\s*([-\d.eE+]+)\s*;", self.text[start:end], re.S)
                if limit:
                    self.limits[argument] = float(limit.group(1))
                arcs = []
                for kind, _, arc_start, arc_end, tables in grandchildren:
                    if kind != "timing":
                        continue
                    arc = {"type": self.attribute(arc_start, arc_end, "timing_type"),
                           "related": self.attribute(arc_start, arc_end, "related_pin"),
                           "early": self.attribute(arc_start, arc_end, "sdf_cond") is not None, "tables": {}}
                    for table, template, table_start, table_end, _ in tables:
                        variables, indices = self.templates.get(template, ({}, {}))
                        _, own = self.indices(table_start, table_end, [])
                        values = re.search(r"values\s*\((.*?)\)\s*;", self.text[table_start:table_end], re.S)
                        if not values:
                            fail(f"table {table} of {argument} has no values")
                        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                        arc["tables"][table] = (variables, {**indices, **own}, rows)
                    arcs.append(arc)
                self.pins[argument] = arcs

    def arcs(self, pin, kind, related=None, early=None):
        if pin not in self.pins:
            fail(f"no pin {pin} in the model")
        found = [a for a in self.pins[pin] if a["type"] == kind and (related is None or a["related"] == related)
                 and (early is None or a["early"] == early)]
        if len(found) != 1:
            fail(f"{len(found)} {kind} arcs at {pin}" + (f" related to {related}" if related else ""))
        return found[0]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = max(0, min(len(points) - 2, next((k for k in range(len(points) - 1) if x <= points[k + 1]), len(points) - 2)))
    x0, x1 = points[i], points[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def lookup(table, conditions):
    """A table's value at the conditions, by linear interpolation."""
    variables, indices, rows = table
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    first = conditions[variables["variable_1"]]
    if "variable_2" not in variables:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(indices["index_1"], values, first)
    second = conditions[variables["variable_2"]]
    column = [interpolate(indices["index_2"], row, second) for row in rows]
    return interpolate(indices["index_1"], column, first)


def read_routed(path):
    """Port timing and clock sinks written by arcs.tcl, under the placement
    that the last 'at' line names ('grid' for the tables' own points)."""
    records = []
    clocks = {}
    sinks = {}
    places = {"grid": None}
    at = "grid"
    with open(path) as timing:
        for line in timing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "at" and len(fields) == 2 and fields[1] == "grid":
                at = "grid"
            elif fields[0] == "at" and len(fields) == 6:
                at = fields[1]
                places[at] = [float(v) for v in fields[2:]]
            elif fields[0] == "clock" and len(fields) == 4:
                clocks[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "sink" and len(fields) == 14:
                sinks.setdefault((at, fields[1], float(fields[3])), []).append(
                    (fields[1], fields[2], fields[4], fields[5], [float(v) for v in fields[6:]]))
            elif len(fields) == 7 and fields[2] in ("setup", "hold"):
                records.append({"at": at, "port": fields[0], "clock": fields[1], "kind": fields[2], "edge": fields[3],
                                "first": float(fields[4]), "second": float(fields[5]), "routed": float(fields[6])})
            elif len(fields) == 8 and fields[3] in ("max", "min"):
                records.append({"at": at, "port": fields[0], "clock": fields[1],
                                "kind": "late" if fields[3] == "max" else "early", "edge": fields[4],
                                "first": float(fields[5]), "second": float(fields[6]), "routed": float(fields[7])})
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not records or not sinks:
        fail(f"no port timing or no clock sinks in {path}")
    return records, clocks, sinks, places


def insertion(sinks, clocks, bank, clock, kind):
    """Earliest and latest insertion of a clock, rise and fall, over the
    top's registers and the registers inside each bank (the bank pin's
    arrival and the bank view's own clock-tree arcs at the slew there)."""
    result = {}
    for edge, column in (("rise", 0), ("fall", 2)):
        offset = 0.0 if edge == "rise" else clocks[(clock, kind)]
        early, late = [], []
        for name, sink_kind, cell, pin, values in sinks:
            if name != clock or sink_kind != kind:
                continue
            low, high = values[column] - offset, values[column + 1] - offset
            if cell == "pb_bank" and bank is not None:
                slew_low, slew_high = values[column + 4], values[column + 5]
                low += lookup(bank.arcs("clk", "min_clock_tree_path")["tables"][f"cell_{edge}"],
                              {"input_net_transition": slew_low})
                high += lookup(bank.arcs("clk", "max_clock_tree_path")["tables"][f"cell_{edge}"],
                               {"input_net_transition": slew_high})
            early.append(low)
            late.append(high)
        if not early:
            fail(f"no sinks of {clock}")
        result[edge] = (min(early), max(late))
    return result


PENDING_PREFIX = "handoff:arcs:"


def pending_arcs(path, prefix):
    """Arcs over the budget that stand in the pending list under a key:
    item patterns, in which only '*' is a wildcard, with their reasons."""
    rows = {}
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith(prefix):
            rows[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def model_ports(lib_path):
    """Every pin of the model with timing arcs, and the clock they relate to."""
    model = Model(lib_path)
    kinds = ("setup_rising", "hold_rising", "rising_edge")
    found = []
    for pin, pin_arcs in model.pins.items():
        clocks = sorted({a["related"] for a in pin_arcs if a["type"] in kinds})
        if len(clocks) > 1:
            fail(f"pin {pin} relates to {clocks}")
        if clocks:
            found.append(f"{pin}:{clocks[0]}")
    if not found:
        fail(f"no arcs in {lib_path}")
    print(" ".join(found))


def index_points(lib_path, out_path):
    """The slews and loads at which a model's tables hold values: each
    clock's transition, each input's data transition and each output's
    loads, the first of which is the port's own wire."""
    model = Model(lib_path)
    lines = []
    for pin, pin_arcs in sorted(model.pins.items()):
        tree = [a for a in pin_arcs if a["type"] == "max_clock_tree_path"]
        if tree:
            variables, indices, _ = tree[0]["tables"]["cell_rise"]
            lines.append(f"clock {pin} " + " ".join(f"{v:g}" for v in indices["index_1"]))
    for pin, pin_arcs in sorted(model.pins.items()):
        checks = [a for a in pin_arcs if a["type"] in ("setup_rising", "hold_rising")]
        delays = [a for a in pin_arcs if a["type"] == "rising_edge"]
        if checks:
            slews = set()
            for arc in checks:
                for variables, indices, _ in arc["tables"].values():
                    if variables.get("variable_2") != "constrained_pin_transition":
                        fail(f"{pin}: constraint table not indexed by the related and the constrained transition")
                    slews.update(indices["index_2"])
            lines.append(f"input {pin} {checks[0]['related']} " + " ".join(f"{v:g}" for v in sorted(slews)))
        if delays:
            loads = set()
            firsts = set()
            for arc in delays:
                for name, (variables, indices, _) in arc["tables"].items():
                    if name.startswith("cell_"):
                        loads.update(indices["index_2"])
                        firsts.add(indices["index_2"][0])
            if len(firsts) != 1:
                fail(f"{pin}: the delay tables start at different loads {sorted(firsts)}")
            loads = {load for load in loads if within_limit(model, pin, load)}
            lines.append(f"output {pin} {delays[0]['related']} {firsts.pop():g} " + " ".join(f"{v:g}" for v in sorted(loads)))
    if not any(line.startswith("clock") for line in lines):
        fail(f"no clock-tree arcs in {lib_path}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def within_limit(model, pin, load):
    """A load index up to the output's max_capacitance. The model states
    that limit, so the tables' points beyond it are outside its range and
    are counted, not compared."""
    limit = model.limits.get(pin)
    return limit is None or load <= limit * (1 + 1e-6)


def on_index(value, points):
    return any(abs(value - point) <= 1e-3 * max(1.0, abs(point)) for point in points)


# An arc is optimistic when it reads early for a late arc (setup, late clock
# to output, the latest insertion) or late for an early one (hold, early
# clock to output, the earliest insertion). A larger hold requirement is a
# later data arrival at which the model still passes, so for hold the
# model's value reads late when it is smaller than the routed one.
OPTIMISTIC_WHEN_BELOW = {"setup": True, "hold": True, "late": True, "early": False, "max": True, "min": False}


def compare_points(model, bank, records, clocks, sinks, places, prefix, pending, tolerance):
    """Every measured point against the model's table: at the grid, only
    points on the table's own index (a table that the writer pruned has
    fewer); at a placement, the table's value there by interpolation."""
    results = {}
    covered = set()

    def record(item, point, kind, model_value, routed):
        difference = model_value - routed
        optimistic = difference < 0 if OPTIMISTIC_WHEN_BELOW[kind] else difference > 0
        entry = results.setdefault(item, {"points": 0, "over": 0, "optimistic": 0, "worst": None})
        entry["points"] += 1
        if abs(difference) > tolerance:
            entry["over"] += 1
            entry["optimistic"] += optimistic
        if entry["worst"] is None or abs(difference) > abs(entry["worst"][3]):
            entry["worst"] = (point, model_value, routed, difference, optimistic)

    for entry in records:
        port, clock, kind, edge, at = entry["port"], entry["clock"], entry["kind"], entry["edge"], entry["at"]
        first, second = entry["first"], entry["second"]
        if kind in ("setup", "hold"):
            table = model.arcs(port, f"{kind}_rising", clock)["tables"][f"{edge}_constraint"]
            conditions = {"related_pin_transition": first, "constrained_pin_transition": second}
            point = f"{at} clock slew {first:g}, data slew {second:g}"
        else:
            table = model.arcs(port, "rising_edge", clock, early=kind == "early")["tables"][f"cell_{edge}"]
            conditions = {"input_net_transition": first, "total_output_net_capacitance": second}
            point = f"{at} clock slew {first:g}, load {second:g}"
        variables, indices, _ = table
        if at == "grid":
            wanted = [(indices["index_1"], conditions[variables["variable_1"]])]
            if "variable_2" in variables:
                wanted.append((indices["index_2"], conditions[variables["variable_2"]]))
            if not all(on_index(value, points) for points, value in wanted):
                continue
            if kind not in ("setup", "hold") and not within_limit(model, port, second):
                continue
            covered.add((port, kind, edge, round(first, 3), round(second, 3)))
        where = f"{port}/{at}" if at != "grid" else port
        record(f"{prefix}{where}/{kind}/{edge}", point, kind, lookup(table, conditions), entry["routed"])

    for (at, clock, slew), group in sorted(sinks.items()):
        measured = insertion(group, clocks, bank, clock, "plain")
        for side, index in (("min", 0), ("max", 1)):
            arc = model.arcs(clock, f"{side}_clock_tree_path")
            for edge in ("rise", "fall"):
                table = arc["tables"][f"cell_{edge}"]
                if at == "grid":
                    if not on_index(slew, table[1]["index_1"]):
                        continue
                    used = slew
                    covered.add((clock, side, edge, round(slew, 3), None))
                else:
                    # An 'at' line holds the clock pin's slews: min and max
                    # of the rise, then of the fall.
                    used = places[at][(0 if edge == "rise" else 2) + index]
                where = f"{clock}/{at}" if at != "grid" else clock
                record(f"{prefix}{where}/{side}/tree/{edge}", f"{at} clock slew {used:g}", side,
                       lookup(table, {"input_net_transition": used}), measured[edge][index])

    # Every index point of every table must have been timed, so that a
    # short or partial timing file cannot pass.
    missing = []
    beyond = set()
    for pin, pin_arcs in sorted(model.pins.items()):
        for arc in pin_arcs:
            kinds = {"setup_rising": "setup", "hold_rising": "hold", "max_clock_tree_path": "max",
                     "min_clock_tree_path": "min"}
            kind = "early" if arc["type"] == "rising_edge" and arc["early"] else kinds.get(arc["type"], "late")
            if arc["type"] not in kinds and arc["type"] != "rising_edge":
                continue
            for name, (variables, indices, _) in arc["tables"].items():
                if not name.startswith(("cell_", "rise_constraint", "fall_constraint")):
                    continue
                edge = "rise" if "rise" in name else "fall"
                seconds = indices.get("index_2", [None])
                for first in indices["index_1"]:
                    for second in seconds:
                        if (variables.get("variable_2") == "total_output_net_capacitance"
                                and not within_limit(model, pin, second)):
                            beyond.add((pin, kind, edge, round(first, 3), round(second, 3)))
                            continue
                        key = (pin, kind, edge, round(first, 3), None if second is None else round(second, 3))
                        if key not in covered:
                            missing.append(key)
    for key in missing[:5]:
        print(f"FAIL  {prefix}{key[0]}/{key[1]}/{key[2]}: no routed timing at index point {key[3]:g}, {key[4]}")
    if missing:
        results["missing"] = len(missing)
    results["beyond"] = len(beyond)
    return results


def judge(results, pending, key, label, tolerance, table_path=None):
    """Verdicts per arc from its worst point: an arc over the budget fails,
    unless it is pessimistic and a pending row names it. An optimistic arc
    over the budget is a defect and fails even then."""
    patterns = {item: re.compile(re.escape(item).replace(r"\*", ".*") + "$") for item in pending}
    used = set()
    failures = opened = optimistic = pessimistic = points = 0
    worst = 0.0
    lines = []
    missing = results.pop("missing", 0)
    beyond = results.pop("beyond", 0)
    if missing:
        failures += 1
        print(f"FAIL  {missing} index points of the model's tables have no routed timing")
    for item, entry in sorted(results.items()):
        point, model_value, routed, difference, is_optimistic = entry["worst"]
        points += entry["points"]
        worst = max(worst, abs(difference))
        lines.append([item, entry["points"], entry["over"], point, f"{model_value:.2f}", f"{routed:.2f}",
                      f"{difference:+.2f}", "optimistic" if is_optimistic else "pessimistic"])
        if not entry["over"]:
            continue
        row = next((key_ for key_, pattern in patterns.items() if pattern.match(item)), None)
        optimistic += entry["optimistic"] > 0
        pessimistic += entry["optimistic"] == 0
        if entry["optimistic"]:
            verdict, note = "FAIL", f", optimistic at {entry['optimistic']} points (a defect)"
        elif row:
            verdict, note = "OPEN", f", pessimistic, pending {key}{row}"
            used.add(row)
        else:
            verdict, note = "FAIL", ", pessimistic"
        failures += verdict == "FAIL"
        opened += verdict == "OPEN"
        print(f"{verdict}  {item}: {entry['over']} of {entry['points']} points over the budget, worst at {point}: "
              f"model {model_value:.2f} ps, routed {routed:.2f} ps, difference {difference:+.2f} "
              f"(tolerance {tolerance:.0f}){note}")
    for item in sorted(set(pending) - used):
        failures += 1
        print(f"FAIL  pending row {key}{item} holds no arc over the budget: remove it")
    if table_path:
        with open(table_path, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["arc", "points", "over", "worst point", "model ps", "routed ps", "difference ps", "sense"])
            writer.writerows(lines)
    print(f"check-handoff {label}: {'FAIL' if failures else 'PASS'} ({failures} failed, {opened} pending, "
          f"{len(results)} arcs at {points} points, over the budget {optimistic} optimistic and "
          f"{pessimistic} pessimistic, largest difference {worst:.2f} ps; {beyond} table points above an "
          f"output's max_capacitance not compared)")
    return 1 if failures else 0


def arcs(lib_path, bank_lib_path, timing_path, corner, pending_path, table_path=None):
    model = Model(lib_path)
    bank = Model(bank_lib_path)
    records, clocks, sinks, places = read_routed(timing_path)
    pending = [item for item in pending_arcs(pending_path, PENDING_PREFIX) if item.startswith(f"{corner}/")]
    results = compare_points(model, bank, records, clocks, sinks, places, f"{corner}/", pending, ARC_TOLERANCE_PS)
    return judge(results, pending, PENDING_PREFIX, f"arcs {corner}", ARC_TOLERANCE_PS, table_path)


BANK_PENDING_PREFIX = "handoff:bank-arcs:"


def bank_arcs(lib_path, timing_path, part, corner, pending_path, table_path=None):
    """The bank's view against the routed bank, with the flow's extraction
    (part 'writer') or with sign-off's (part 'extraction')."""
    model = Model(lib_path)
    records, clocks, sinks, places = read_routed(timing_path)
    counts = {at: sum(1 for entry in records if entry["at"] == at) for at in places if at != "grid"}
    if len(counts) != 8 or len(set(counts.values())) != 1:
        fail(f"{timing_path} holds {len(counts)} placements, 8 expected, with {sorted(set(counts.values()))} arcs")
    prefix = f"{part}/{corner}/"
    pending = [item for item in pending_arcs(pending_path, BANK_PENDING_PREFIX) if item.startswith(prefix)]
    results = compare_points(model, None, records, clocks, sinks, places, prefix, pending, ARC_TOLERANCE_PS)
    return judge(results, pending, BANK_PENDING_PREFIX, f"bank-arcs {part} {corner}", ARC_TOLERANCE_PS, table_path)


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
    item(not bad_groups, f"every south pin belongs to a neighbour's group or is clk: {len(bad_groups)} do not")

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
        fail("usage: views.py pins|lef|budgets|slacks|ports|points|arcs-sdc|arcs|bank-arcs|check ...")
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "pins" and len(arguments) == 2:
        write_pins(*arguments)
    elif command == "lef" and len(arguments) == 2:
        write_lef(*arguments)
    elif command == "budgets" and len(arguments) == 5:
        out, report, bank, func, shift = arguments
        write_budgets(out, report, bank, [("func", func), ("shift", shift)])
    elif command == "arcs" and len(arguments) in (5, 6):
        sys.exit(arcs(*arguments))
    elif command == "bank-arcs" and len(arguments) in (5, 6):
        sys.exit(bank_arcs(*arguments))
    elif command == "slacks" and len(arguments) in (3, 4):
        sys.exit(slacks(arguments[0], arguments[1], float(arguments[2]), *arguments[3:]))
    elif command == "points" and len(arguments) == 2:
        index_points(*arguments)
    elif command == "ports" and len(arguments) == 1:
        model_ports(arguments[0])
    elif command == "arcs-sdc" and len(arguments) == 2:
        arcs_sdc(*arguments)
    elif command == "check" and len(arguments) == 3:
        sys.exit(check(*arguments))
    else:
        fail(f"bad arguments for {command}: {arguments}")


if __name__ == "__main__":
    main()
