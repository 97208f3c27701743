#!/usr/bin/env python3
"""First-order coupling bound of the released layouts: parasitics, classes and report."""

import argparse
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cycle_classes  # noqa: E402

KINDS = ["clock", "scan", "port", "signal"]
BANK_PIN = re.compile(r"^(g_bank\[\d+\]\.u_bank)/([^/]+)$")
IN_BANK = re.compile(r"^(g_bank\[\d+\]\.u_bank)/(.+/.+)$")
SECTIONS = ["Extraction", "Factor 1 against sign-off", "Port groups", "Path classes", "Capture clocks",
            "Port budgets' reference pins", "Failing classes", "What it leaves out"]


class InputError(Exception):
    pass


# Parasitics

def net_kind(name, pins, port):
    if re.match(r"^(clknet_|clk$|sens_clk$)", name) or any(pin.endswith((":CLK", ":clk")) for pin in pins):
        return "clock"
    if any(pin.endswith(":SI") for pin in pins):
        return "scan"
    if port:
        return "port"
    return "signal"


def read_spef(path, scaled=None, factor=2.0):
    """Ground and coupling capacitance of every net in fF, by net name.

    With scaled, the file is written again with every coupling capacitance
    times factor, and each net's total raised to match."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    names = {}
    nets = {}
    out = open(scaled, "w") if scaled else None
    unit = None
    section = None
    block = []
    net = None
    with open(path) as handle:
        for line in handle:
            if net is None:
                if line.startswith("*C_UNIT"):
                    parts = line.split()
                    scale = {"PF": 1e3, "FF": 1.0}.get(parts[2].upper())
                    if scale is None:
                        raise InputError(f"{path}: unknown capacitance unit {parts[2]}")
                    unit = float(parts[1]) * scale
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*D_NET"):
                    section = None
                    parts = line.split()
                    net = {"name": names.get(parts[1], parts[1]), "total": parts[2], "pins": [], "port": False,
                           "ground": 0.0, "coupling": 0.0, "couplings": 0}
                    block = [line]
                    continue
                elif section == "names" and line.startswith("*"):
                    parts = line.split(None, 1)
                    if len(parts) == 2:
                        names[parts[0]] = parts[1].strip()
                if out:
                    out.write(line)
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                if unit is None:
                    raise InputError(f"{path}: no *C_UNIT ahead of the nets")
                nets[net["name"]] = net
                if out:
                    total = float(net["total"]) + (factor - 1.0) * net["coupling"] / unit
                    block[0] = block[0].replace(net["total"], f"{total:.6g}", 1)
                    out.writelines(block)
                    out.write(line)
                net = None
                continue
            elif section == "conn":
                parts = line.split()
                if parts and parts[0] == "*P":
                    net["port"] = True
                elif parts and parts[0] == "*I":
                    net["pins"].append(parts[1])
            elif section == "cap":
                parts = line.split()
                if len(parts) == 3:
                    net["ground"] += float(parts[2]) * unit
                elif len(parts) == 4:
                    value = float(parts[3]) * unit
                    net["coupling"] += value
                    net["couplings"] += 1
                    if out:
                        line = f"{parts[0]} {parts[1]} {parts[2]} {float(parts[3]) * factor:.6g}\n"
                elif parts:
                    raise InputError(f"{path}: cannot read capacitance line '{line.strip()}'")
            if out:
                block.append(line)
    if out:
        out.close()
    if net is not None:
        raise InputError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise InputError(f"{path} holds no net")
    for item in nets.values():
        item["kind"] = net_kind(item["name"], item["pins"], item["port"])
    return nets


def signoff_threshold(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        found = re.search(r"Coupling thresh+old is ([0-9.]+) fF", handle.read())
    if not found:
        raise InputError(f"{path} gives no coupling threshold")
    return float(found.group(1))


def spef_command(args):
    threshold = signoff_threshold(args.signoff_log)
    ours = read_spef(args.spef, args.scaled, args.factor)
    couplings = sum(net["couplings"] for net in ours.values())
    if not couplings:
        raise InputError(f"{args.spef} holds no coupling capacitance, so no factor can reach it")
    theirs = read_spef(args.signoff)
    with open(args.nets, "w") as handle:
        handle.write("net\tkind\tground_ff\tcoupling_ff\tsignoff_ground_ff\tsignoff_coupling_ff\n")
        for name, net in ours.items():
            other = theirs.get(name, {"ground": math.nan, "coupling": math.nan})
            handle.write(f"{name}\t{net['kind']}\t{net['ground']:.6f}\t{net['coupling']:.6f}\t"
                         f"{other['ground']:.6f}\t{other['coupling']:.6f}\n")
    with open(args.kinds, "w") as handle:
        handle.write("kind\tnets\tground_ff\tcoupling_ff\tgrounded_ff\tsignoff_ground_ff\tsignoff_coupling_ff\tthreshold_ff\n")
        for kind in KINDS + ["all"]:
            chosen = [name for name, net in ours.items() if kind in ("all", net["kind"])]
            sums = [sum(ours[name][key] for name in chosen) for key in ("ground", "coupling")]
            sums.append(sums[1] - sum(theirs[name]["coupling"] for name in chosen if name in theirs))
            sums += [sum(theirs[name][key] for name in chosen if name in theirs) for key in ("ground", "coupling")]
            handle.write(f"{kind}\t{len(chosen)}\t" + "\t".join(f"{value:.3f}" for value in sums) + f"\t{threshold}\n")
    missing = len(set(ours) ^ set(theirs))
    if missing:
        raise InputError(f"{args.spef} and {args.signoff} differ in {missing} nets")
    print(f"coupling_bound: {args.spef}: {len(ours)} nets, {couplings} coupling capacitances, "
          f"scaled copy {args.scaled}")


# Flat parasitics

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
INDEX = re.compile(r"\*(\d+)")


def spef_parts(path):
    """Header fields of one SPEF and the line number of its name map."""
    header, names = {}, 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("*NAME_MAP"):
                names = number
                break
            parts = line.split(None, 1)
            if parts and parts[0] in HEADER_KEYS + ("*DESIGN",):
                header[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    if not names:
        raise InputError(f"{path} has no name map")
    return header, names


def spef_lines(path, start):
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if number <= start:
                continue
            yield line


def bank_instances(path, cell):
    found = []
    pattern = re.compile(r"^\*I (\S+):\S+ \S+ .*\*D " + re.escape(cell) + r"\s*$")
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match:
                names["*" + match.group(1)] = match.group(2)
        for line in handle:
            match = pattern.match(line)
            if match:
                name = names.get(match.group(1), match.group(1))
                if name not in found:
                    found.append(name)
    return found


def merge_command(args):
    """One SPEF of the flat design: the top's nets as they are, and each bank
    instance's nets with the instance's path before every name. A bank port
    becomes the instance's pin."""
    for path in (args.top, args.bank):
        if not os.path.isfile(path):
            raise InputError(f"missing file {path}")
    top_header, top_start = spef_parts(args.top)
    bank_header, bank_start = spef_parts(args.bank)
    for key in HEADER_KEYS:
        if top_header.get(key) != bank_header.get(key):
            raise InputError(f"{args.bank}: {key} {bank_header.get(key)} against {top_header.get(key)} in {args.top}")
    if bank_header.get("*DESIGN", "").strip('"') != args.cell:
        raise InputError(f"{args.bank} is the SPEF of {bank_header.get('*DESIGN')}, not of {args.cell}")
    divider = top_header.get("*DIVIDER", "")
    if len(divider) != 1:
        raise InputError(f"{args.top} gives no divider")
    instances = bank_instances(args.top, args.cell)
    if args.expect and len(instances) != args.expect:
        raise InputError(f"{args.top} connects {len(instances)} {args.cell} instances, not {args.expect}")
    if not instances:
        raise InputError(f"{args.top} connects no {args.cell} instance")

    top_last = 0
    bank_last = 0
    for line in spef_lines(args.top, top_start):
        match = re.match(r"^\*(\d+) ", line)
        if match:
            top_last = max(top_last, int(match.group(1)))
        elif line.strip():
            break
    for line in spef_lines(args.bank, bank_start):
        match = re.match(r"^\*(\d+) ", line)
        if match:
            bank_last = max(bank_last, int(match.group(1)))
        elif line.strip():
            break

    nets = {"top": 0, "bank": 0}
    partial = args.output + ".partial"
    with open(partial, "w") as out:
        # Header and the top's name map
        with open(args.top) as handle:
            for number, line in enumerate(handle, start=1):
                if number > top_start and line.strip() and not re.match(r"^\*\d+ ", line):
                    break
                out.write(line)

        # Each bank's names after the top's, in its own range of indices
        for slot, instance in enumerate(instances):
            offset = top_last + slot * bank_last
            prefix = instance + divider
            for line in spef_lines(args.bank, bank_start):
                match = re.match(r"^\*(\d+) (\S+)$", line)
                if not match:
                    if line.strip():
                        break
                    continue
                out.write(f"*{int(match.group(1)) + offset} {prefix}{match.group(2)}\n")

        # The top's ports and nets
        body = False
        with open(args.top) as handle:
            for number, line in enumerate(handle, start=1):
                if not body:
                    if number > top_start and line.strip() and not re.match(r"^\*\d+ ", line):
                        body = True
                    else:
                        continue
                if line.startswith("*D_NET"):
                    nets["top"] += 1
                out.write(line)
        out.write("\n")

        # Each bank's nets, its ports taken as the instance's pins
        for slot, instance in enumerate(instances):
            offset = top_last + slot * bank_last
            shift = lambda match: f"*{int(match.group(1)) + offset}"

            def node(token):
                if token.startswith("*"):
                    return INDEX.sub(shift, token)
                if re.search(r"(?<!\\):", token):
                    return f"{instance}{divider}{token}"
                return f"{instance}:{token}"

            section = None
            for line in spef_lines(args.bank, bank_start):
                if section is None:
                    if line.startswith("*D_NET") or line.startswith("*R_NET"):
                        section = "net"
                    else:
                        continue
                parts = line.split()
                if not parts:
                    out.write(line)
                    continue
                head = parts[0]
                if head in ("*D_NET", "*R_NET"):
                    nets["bank"] += 1
                    parts[1] = node(parts[1]) if parts[1].startswith("*") else f"{instance}{divider}{parts[1]}"
                elif head == "*P":
                    parts[0] = "*I"
                    parts[1] = node(parts[1])
                elif head == "*I":
                    parts[1] = node(parts[1])
                elif head in ("*CONN", "*CAP", "*RES", "*END", "*INDUC"):
                    section = head
                elif head[0].isdigit() and section in ("*CAP", "*RES", "*INDUC"):
                    last = len(parts) - 1
                    parts[1:last] = [node(token) for token in parts[1:last]]
                else:
                    raise InputError(f"{args.bank}: cannot place '{line.strip()}'")
                out.write(" ".join(parts) + "\n")
            out.write("\n")
    per_bank = nets["bank"] // len(instances)
    if not nets["top"] or not per_bank:
        os.remove(partial)
        raise InputError(f"no nets merged ({nets['top']} of the top, {per_bank} of each bank)")
    os.replace(partial, args.output)
    print(f"coupling_bound: {args.output}: {nets['top']} nets of the top and {per_bank} of each of "
          f"{len(instances)} {args.cell} instances ({', '.join(instances)})")


# Classes

def read_table(path, allow_empty=False):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = list(reader)
        header = reader.fieldnames or []
    if not header:
        raise InputError(f"{path} has no header")
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            raise InputError(f"{path}:{number}: row does not match the header")
    if not rows and not allow_empty:
        raise InputError(f"{path} holds no rows")
    return rows


def number(text, where):
    if text in ("NA", "-", ""):
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number") from None


def crosses_bank(row):
    return bool(BANK_PIN.match(row["startpoint"]) or BANK_PIN.match(row["endpoint"]))


def path_class(level, row):
    """Class of one endpoint's worst path, g04's where they fit."""
    if row["scan"] == "1":
        return "scan links"
    if level == "flat":
        start = IN_BANK.match(row["startpoint"])
        end = IN_BANK.match(row["endpoint"])
        if start and end and start.group(1) != end.group(1):
            return "across a bank, bank to bank"
        if start and end:
            inner = dict(row, startpoint=start.group(2), endpoint=end.group(2))
            found = cycle_classes.classify("pb_bank", inner)
            return "inside a bank, " + ("register links" if found == "other" else found)
        if start or end:
            if not row["crossing"]:
                raise InputError(f"flat path to {row['endpoint']} leaves no crossing pin")
            if end:
                found = cycle_classes.classify("pb_top", dict(row, endpoint=row["crossing"]))
            else:
                found = cycle_classes.classify("pb_top", dict(row, startpoint=row["crossing"]))
            return "across a bank, " + found
        level = "pb_top"
    elif level == "pb_top" and crosses_bank(row):
        return "across a bank (flat only)"
    found = cycle_classes.classify(level, row)
    if found == "other" and row["start_kind"] == "register" and row["end_kind"] == "register":
        return "register links"
    return found


def ends_table(path):
    """The worst path to each endpoint: the timer lists an endpoint once in each of its path groups."""
    worst = {}
    for index, row in enumerate(read_table(path), start=2):
        for key in ("slack_ps", "arrival_ps", "capture_ps"):
            row[key] = number(row[key], f"{path}:{index}")
        if row["slack_ps"] is None:
            raise InputError(f"{path}:{index}: no slack")
        if row["endpoint"] not in worst or row["slack_ps"] < worst[row["endpoint"]]["slack_ps"]:
            worst[row["endpoint"]] = row
    return list(worst.values())


def classify_command(args):
    bound = ends_table(args.ends)
    classes = collections.defaultdict(list)
    for row in bound:
        name = path_class(args.level, row)
        if name == "across a bank (flat only)":
            continue
        classes[name].append(row)
    chosen = []
    for name, rows in sorted(classes.items()):
        rows.sort(key=lambda row: row["slack_ps"])
        count = args.paths if rows[0]["slack_ps"] < 0 else 1
        chosen += [row["endpoint"] for row in rows[:count]]
    for name in dict.fromkeys(chosen):
        print(name)


# Report

def session_tables(runs, name):
    prefix = os.path.join(runs, name)
    run = {row["figure"]: row["value"] for row in read_table(prefix + ".run.tsv")}
    for key in ("mode", "corner", "check", "period_ps", "signoff_ps", "signoff_spef", "nominal", "bound"):
        if key not in run:
            raise InputError(f"{prefix}.run.tsv gives no {key}")
    tables = {"name": name, "run": run}
    for label in ("nominal", "bound"):
        tables[label] = ends_table(f"{prefix}.{label}.ends.tsv")
        tables[label + "_groups"] = read_table(f"{prefix}.{label}.groups.tsv")
        tables[label + "_references"] = read_table(f"{prefix}.{label}.references.tsv", allow_empty=True)
        tables[label + "_paths"] = read_table(f"{prefix}.{label}.paths.tsv")
    capture = prefix + ".capture.tsv"
    tables["capture"] = read_table(capture) if os.path.isfile(capture) else []
    return tables


def signoff_slacks(path, side):
    slacks = {}
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if parts[0] == "slack" and parts[1] == side:
                if len(parts) < 7:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                value = float(parts[4]) * 1000
                name = parts[5]
                slacks[name] = min(value, slacks.get(name, value))
    if not slacks:
        raise InputError(f"{path} holds no {side} slack")
    return slacks


def fmt(value, digits=1):
    return "-" if value is None else f"{value:,.{digits}f}"


def by_class(level, tables):
    classes = collections.OrderedDict()
    nominal = {row["endpoint"]: row["slack_ps"] for row in tables["nominal"]}
    for row in tables["bound"]:
        name = path_class(level, row)
        entry = classes.setdefault(name, {"ends": 0, "bound": None, "nominal": None, "failing": 0, "worst": ""})
        entry["ends"] += 1
        if row["slack_ps"] < 0:
            entry["failing"] += 1
        if entry["bound"] is None or row["slack_ps"] < entry["bound"]:
            entry["bound"] = row["slack_ps"]
            entry["worst"] = row["endpoint"]
        before = nominal.get(row["endpoint"])
        if before is not None and (entry["nominal"] is None or before < entry["nominal"]):
            entry["nominal"] = before
    order = {name: index for index, name in enumerate(cycle_classes.ORDER)}

    def key(name):
        base = name.split(", ", 1)[-1]
        return (name.startswith("inside"), name.startswith("across"), order.get(base, len(order)), name)

    return [(name, classes[name]) for name in sorted(classes, key=key)]


def stage_changes(bound, nominal):
    """Delay change of each driven net along one path: the driving cell's
    input to the net's load on the path, bound less factor 1."""
    before = {row["pin"]: number(row["arrival_ps"], row["pin"]) for row in nominal}
    changes = []
    for index in range(0, len(bound) - 1):
        row = bound[index]
        if row["driver"] != "1":
            continue
        # A path's own start has no input on the path, so its stage is the wire alone.
        start, load = bound[max(index - 1, 0)], bound[index + 1]
        if start["pin"] not in before or load["pin"] not in before:
            continue
        now = number(load["arrival_ps"], load["pin"]) - number(start["arrival_ps"], start["pin"])
        then = before[load["pin"]] - before[start["pin"]]
        changes.append((now - then, load["net"]))
    return changes


def read_nets(path):
    """Each net's capacitance by its name as the timer gives it, without the SPEF's escapes."""
    nets = {}
    for row in read_table(path):
        nets[row["net"].replace("\\", "")] = row
    return nets


def def_routes(path, wanted):
    """Routed length in um by layer of each wanted net."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    routes = {}
    units = 1000.0
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    routes[current] = collections.Counter()
                continue
            if current is None:
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW) (\w+) (.*)$", text)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
            previous = None
            for x, y in points:
                if previous is None:
                    point = (float(x), float(y))
                else:
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    routes[current][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
    return routes


def layers_text(counter):
    if not counter:
        return "-"
    total = sum(counter.values())
    parts = [f"{layer} {length:.0f}" if length >= 10 else f"{layer} {length:.1f}"
             for layer, length in sorted(counter.items(), key=lambda item: -item[1]) if length >= 0.05 * total]
    return ", ".join(parts)


def table(header, rows):
    return cycle_classes.simple_table(header, rows)


def report_command(args):
    sessions = []
    for item in args.session:
        name, level, signoff = item.split("=", 2)
        tables = session_tables(args.runs, name)
        tables["level"] = level
        tables["signoff"] = signoff
        sessions.append(tables)
    levels = {}
    for item in args.level:
        level, spef, signoff_spef, kinds, nets, layout = item.split("=")
        levels[level] = {"spef": spef, "signoff": signoff_spef, "kinds": read_table(kinds),
                         "nets": read_nets(nets), "def": layout}

    text = []
    summary = []
    title = "First-order coupling bound of the released layouts"
    text += [title, "=" * len(title), ""]
    text.append(
        "This is a first-order bound on crosstalk, not a crosstalk analysis with timing windows. It stands "
        "on one nominal extraction of each released layout, made again with every coupling capacitance kept. "
        "Late (max) parasitics take each coupling capacitance at twice its value, as if every neighbour "
        "switched against the victim, and early (min) parasitics take none, as if every neighbour switched "
        "with it. Launch and capture clock branches therefore take opposite factors, and the timer still "
        "removes the common path's pessimism. The layouts are those of the release and were not changed.")
    text.append("")

    # Extraction
    text += ["Extraction", "----------", ""]
    threshold = float(next(iter(levels.values()))["kinds"][0]["threshold_ff"])
    text.append(
        "Each layout was extracted from sign-off's ``final.odb`` with the rules file and cut resistances that "
        "sign-off's own extraction session sets, and a coupling threshold of zero. Sign-off's SPEF grounds "
        f"every coupling capacitance under {threshold} fF, so no factor can reach that part. The "
        "table gives the coupling by net kind in fF: all of it in the new SPEF, what sign-off's SPEF kept as "
        "coupling, and the difference, which sign-off grounded. The extractor applies its threshold to the "
        "pieces of coupling before it adds them up at each node, so the part grounded is far less than the "
        "sum of the capacitances under the threshold in the new SPEF. A clock net is a tree net or one "
        "with a clock pin on it, a scan net one that reaches a scan input.")
    text.append("")
    rows = []
    lost = []
    for level, info in levels.items():
        for row in info["kinds"]:
            coupling = float(row["coupling_ff"])
            under = float(row["grounded_ff"])
            kept = float(row["signoff_coupling_ff"])
            share = 100 * under / coupling if coupling else 0.0
            added = float(row["signoff_ground_ff"]) - float(row["ground_ff"])
            rows.append([level, row["kind"], row["nets"], fmt(float(row["ground_ff"])), fmt(coupling), fmt(kept),
                         fmt(under), fmt(share), fmt(added)])
            if row["kind"] == "all":
                total = float(row["ground_ff"]) + coupling
                lost.append(f"{level} {fmt(under - added)} fF ({100 * (under - added) / total:.1f}% of its "
                            "capacitance)")
            if row["kind"] == "all":
                summary.append(f"{level}: {fmt(coupling)} fF of coupling, of which sign-off's SPEF grounded "
                               f"{fmt(under)} fF ({share:.1f}%) with its threshold of {threshold} fF.")
    text.append(table(["Level", "Net kind", "Nets", "Ground", "Coupling", "Kept by sign-off", "Grounded",
                       "Grounded (%)", "Ground added"], rows))
    text.append(
        "Coupling is counted once for each of its two nets. Sign-off's ground capacitance grew by only half "
        "of what it grounded (last column), so its SPEF holds less capacitance than the full extraction: "
        f"{' and '.join(lost)}. That is why the new SPEF at a factor of 1 cannot give sign-off's figures "
        "exactly, and the sessions also time sign-off's own SPEF first to show that they otherwise do.")
    text.append("")

    # Factor 1
    text += ["Factor 1 against sign-off", "-------------------------", ""]
    text.append(
        "Each session first times sign-off's own SPEF, which must give sign-off's worst slack within "
        f"{args.session_tolerance} ps, and then the new SPEF at a factor of 1, which must stay within "
        f"{args.tolerance} ps of that. A session stops where either differs more. The table also gives the largest "
        f"difference at factor 1 over the {args.compare} worst endpoints of sign-off's own list for the same "
        "check. A flat session, where one is run, compares with the project's flat timing, which reads "
        "sign-off's SPEFs in the layout tool and rounds to 0.1 ps, so its first tolerance is "
        f"{args.flat_tolerance} ps.")
    text.append("")
    rows = []
    largest = 0.0
    widest = 0.0
    for tables in sessions:
        run = tables["run"]
        side = "max" if run["check"] == "setup" else "min"
        difference = crossing = "-"
        if tables["level"] != "flat":
            theirs = signoff_slacks(tables["signoff"], side)
            ours = {row["endpoint"]: row for row in tables["nominal"]}
            worst = sorted(theirs, key=theirs.get)[:args.compare]
            missing = [name for name in worst if name not in ours]
            if missing:
                raise InputError(f"{tables['name']}: {len(missing)} of sign-off's worst endpoints "
                                 "are not timed at factor 1")
            gaps = [abs(ours[name]["slack_ps"] - theirs[name]) for name in worst if not crosses_bank(ours[name])]
            across = [abs(ours[name]["slack_ps"] - theirs[name]) for name in worst if crosses_bank(ours[name])]
            difference = max(gaps) if gaps else None
            if difference is not None:
                largest = max(largest, difference)
            crossing = fmt(max(across), 2) if across else "-"
            widest = max(widest, max(across)) if across else widest
            difference = fmt(difference, 2)
        rows.append([tables["name"], run["check"], run["period_ps"], fmt(float(run["signoff_ps"]), 2),
                     fmt(float(run["signoff_spef"]), 2), fmt(float(run["nominal"]), 2),
                     fmt(float(run["nominal"]) - float(run["signoff_spef"]), 2),
                     fmt(float(run["nominal"]) - float(run["signoff_ps"]), 2), difference, crossing])
    text.append(table(["Session", "Check", "Period", "Sign-off", "Its SPEF here", "Factor 1", "Against its SPEF",
                       "Against sign-off", f"Largest, worst {args.compare}", "At bank pins"], rows))
    text.append(
        "The last column is the largest difference among those worst endpoints whose path starts or ends "
        "at a bank's pin. The top's netlist is flat, and many of its names hold a '/' of their own "
        "(``u_egress_xbar.g_port[1].g_link[3].u_link/rebuffer25444``). Sign-off's SPEF declares '|' as its "
        "divider, and sign-off reads it with that divider as the timer's. Read with '/' instead, those "
        "names are taken as hierarchy, not found, and their nets time with no wire at all. That made the "
        "path from ``g_bank[0].u_bank/bd_data[24]`` to ``u_egress_xbar.g_port[1].west_beat[24]``, which "
        "runs through the nets of the crossbar's links, 274 ps faster (523.1 ps against sign-off's "
        "248.8 ps). The sessions now read every SPEF with its own divider, the new extraction declares '|' "
        "as sign-off's does, and a session stops where a driven net is left without parasitics.")
    flat_runs = [t for t in sessions if t["level"] == "flat"]
    flat_text = ""
    if flat_runs:
        flat_text = " Flat, factor 1 gives the project's flat figures within " + ", ".join(
            f"{abs(float(t['run']['nominal']) - float(t['run']['signoff_ps'])):.2f} ps ({t['name']})" for t in flat_runs) + "."
    summary.append(f"At a factor of 1 the new extraction gives the worst slacks of sign-off's own SPEF within "
                   f"{max(abs(float(t['run']['nominal']) - float(t['run']['signoff_spef'])) for t in sessions):.2f} ps, "
                   f"and sign-off's worst endpoints within {largest:.2f} ps away from the bank pins "
                   f"and {widest:.2f} ps at them.{flat_text}")
    text.append("")

    # Port groups
    text += ["Port groups", "-----------", ""]
    text.append(
        "Worst slack from or to each of g04's port groups in ps, at factor 1 and at the bound. Setup is "
        "timed at SS, hold at FF. Hold at FF does not depend on the period, so the functional hold sessions "
        "at 1000 ps serve both grades.")
    text.append("")
    for tables in sessions:
        rows = []
        bound = {(row["group"], row["direction"]): row for row in tables["bound_groups"]}
        for row in tables["nominal_groups"]:
            after = bound[(row["group"], row["direction"])]
            nominal_slack = number(row["slack_ps"], tables["name"])
            bound_slack = number(after["slack_ps"], tables["name"])
            change = None if nominal_slack is None or bound_slack is None else bound_slack - nominal_slack
            rows.append([f"``{row['group']}``", row["direction"], row["ports"], fmt(nominal_slack),
                         fmt(bound_slack), fmt(change), "short" if bound_slack is not None and bound_slack < 0 else ""])
        run = tables["run"]
        text.append(f"{tables['name']} ({run['mode']}, {run['check']} at {run['corner']}, {run['period_ps']} ps):")
        text.append("")
        text.append(table(["Group", "Direction", "Ports", "Factor 1", "Bound", "Change", ""], rows))

    # Classes
    text += ["Path classes", "------------", ""]
    text.append(
        "Worst slack of each path class in ps, at factor 1 and at the bound, with the endpoints whose bound "
        "is short of zero. Classes follow g04's (``cycle_classes.py``). A scan link runs from a flop to the "
        "scan input of the next one, a register link between two flops in no other class. In the top's own "
        "sessions a bank is its Liberty view, whose clock tree does not see the factor, so paths into and "
        "out of a bank count only in a flat session, and the top's tables list them apart. "
        + ("The flat sessions bound them, classed by the bank pin that they cross." if flat_runs else
           "No flat session was run, so these paths are not bounded here."))
    text.append("")
    failing = []
    for tables in sessions:
        rows = []
        for name, entry in by_class(tables["level"], tables):
            if name == "across a bank (flat only)":
                rows.append([name, entry["ends"], "-", "-", "-", "-"])
                continue
            change = None if entry["nominal"] is None else entry["bound"] - entry["nominal"]
            rows.append([name, entry["ends"], fmt(entry["nominal"]), fmt(entry["bound"]), fmt(change),
                         entry["failing"] or ""])
            if entry["bound"] < 0:
                failing.append((tables, name, entry))
        run = tables["run"]
        text.append(f"{tables['name']} ({run['mode']}, {run['check']} at {run['corner']}, {run['period_ps']} ps, "
                    f"worst {fmt(float(run['nominal']))} ps at factor 1 and {fmt(float(run['bound']))} ps at the "
                    "bound):")
        text.append("")
        text.append(table(["Class", "Endpoints", "Factor 1", "Bound", "Change", "Short"], rows))
        summary.append(f"{tables['name']}: worst {run['check']} slack {fmt(float(run['nominal']))} ps at factor 1, "
                       f"{fmt(float(run['bound']))} ps at the bound.")

    # Capture clocks
    text += ["Capture clocks", "--------------", ""]
    text.append(
        "At FF a hold check captures on the late clock, which takes twice the coupling, so the capture clock "
        "must arrive later at the bound than in a session with no coupling on any net. The worst scan link "
        "and the worst register link of each hold session show it (capture clock latency in ps).")
    text.append("")
    rows = []
    for tables in sessions:
        for row in tables["capture"]:
            bound_ps = float(row["capture_bound_ps"])
            zero_ps = float(row["capture_zero_ps"])
            if bound_ps <= zero_ps:
                raise InputError(f"{tables['name']}: the capture clock of {row['endpoint']} arrives no later at "
                                 f"the bound ({bound_ps} ps) than with no coupling ({zero_ps} ps)")
            rows.append([tables["name"], row["link"], f"``{row['endpoint']}``", fmt(zero_ps),
                         fmt(float(row["capture_nominal_ps"])), fmt(bound_ps), fmt(bound_ps - zero_ps)])
    if not rows:
        raise InputError("no hold session gave a capture clock")
    text.append(table(["Session", "Link", "Endpoint", "No coupling", "Factor 1", "Bound", "Later by"], rows))

    # References
    text += ["Port budgets' reference pins", "----------------------------", ""]
    text.append(
        "The SDCs count each port budget from the clock at one register clock pin, which the SDC helper picks "
        "at the mean arrival. The pin is picked when the SDC is read, with sign-off's own SPEF loaded, as in "
        "sign-off's session, and at the top's functional SS it is the pin that sign-off's facts name (``out_beat[456]``). "
        "Its arrival is not held: it moves with the factor like every other "
        "clock pin, late for a late input or output delay and early for an early one. The port budget thus "
        "stays tied to the block's own clock, as in sign-off, and an input's setup at the bound already pays "
        "for its reference pin's later clock. The table gives the move of each pin (ps).")
    text.append("")
    rows = []
    for tables in sessions:
        before = {row["pin"]: row for row in tables["nominal_references"]}
        for row in tables["bound_references"]:
            old = before[row["pin"]]
            late = number(row["late_ps"], row["pin"]) - number(old["late_ps"], row["pin"])
            early = number(row["early_ps"], row["pin"]) - number(old["early_ps"], row["pin"])
            rows.append([tables["name"], f"``{row['pin']}``", fmt(number(old["late_ps"], row["pin"])), fmt(late),
                         fmt(early)])
    text.append(table(["Session", "Pin", "Late at factor 1", "Late move", "Early move"], rows))

    # Failing classes
    text += ["Failing classes", "---------------", ""]
    if not failing:
        text.append("No class is short of zero at the bound.")
        text.append("")
    else:
        text.append(
            "For each class short of zero, its worst paths with the net whose stage (driving cell and wire) "
            "changed most, that net's routed length by layer (um), its coupling share (coupling over all of "
            "its capacitance) and the stage's change, beside the change of the arrival at the path's start "
            "(the launch clock and the clock-to-output delay, or for a port its reference pin's clock) and of "
            "the capture clock. Changes are bound less factor 1 in ps. The main term is the clock where the "
            "two clock changes together outweigh the stage.")
        text.append("")
        wanted = collections.defaultdict(set)
        listings = []
        moved_paths = []
        for tables, name, entry in failing:
            bound_paths = collections.defaultdict(list)
            for row in tables["bound_paths"]:
                bound_paths[row["endpoint"]].append(row)
            nominal_paths = collections.defaultdict(list)
            for row in tables["nominal_paths"]:
                nominal_paths[row["endpoint"]].append(row)
            nominal_slack = {row["endpoint"]: row["slack_ps"] for row in tables["nominal"]}
            rows = [row for row in tables["bound"] if path_class(tables["level"], row) == name]
            rows.sort(key=lambda row: row["slack_ps"])
            for row in rows[:args.paths]:
                end = row["endpoint"]
                if end not in bound_paths or end not in nominal_paths:
                    continue
                changes = stage_changes(bound_paths[end], nominal_paths[end])
                launch = number(bound_paths[end][0]["arrival_ps"], end) - number(nominal_paths[end][0]["arrival_ps"], end)
                if changes:
                    change, net = max(changes, key=lambda item: abs(item[0]))
                else:
                    # At factor 1 the worst path to this endpoint starts elsewhere, so the bound's
                    # slowest stage is named without a change.
                    steps = [(number(after["arrival_ps"], end) - number(before["arrival_ps"], end), after["net"])
                             for before, after in zip(bound_paths[end], bound_paths[end][1:])]
                    change, net = None, max(steps)[1]
                    launch = None
                    moved_paths.append(end)
                capture = number(bound_paths[end][0]["capture_ps"], end) - number(nominal_paths[end][0]["capture_ps"], end)
                owner = tables["level"]
                local = net
                match = re.match(r"^g_bank\[\d+\]\.u_bank/(.+)$", net)
                if owner == "flat":
                    owner, local = ("pb_bank", match.group(1)) if match else ("pb_top", net)
                wanted[owner].add(local)
                listings.append((tables, name, entry, row, nominal_slack.get(end), change, net, owner, local,
                                 launch, capture))
        clock_nets = {}
        for level, info in levels.items():
            clock_nets[level] = {name for name, row in info["nets"].items() if row["kind"] == "clock"}
            wanted[level] |= clock_nets[level]
        routes = {level: def_routes(levels[level]["def"], names) for level, names in wanted.items()}
        current = None
        rows = []
        totals = collections.defaultdict(lambda: collections.Counter())
        for (tables, name, entry, row, before, change, net, owner, local, launch, capture) in listings:
            key = (tables["name"], name)
            if key != current:
                if rows:
                    text.append(table(["Endpoint", "Factor 1", "Bound", "Net", "Length by layer", "Coupling share (%)",
                                       "Stage", "Start", "Capture", "Main term"], rows))
                    rows = []
                current = key
                text.append(f"{tables['name']}, {name}: {entry['failing']} endpoints short, worst "
                            f"{fmt(entry['bound'])} ps.")
                text.append("")
            info = levels[owner]["nets"].get(local)
            share = None
            if info is not None:
                ground, coupling = float(info["ground_ff"]), float(info["coupling_ff"])
                share = 100 * coupling / (ground + coupling) if ground + coupling else 0.0
            route = routes[owner].get(local, collections.Counter())
            totals[key].update(route)
            main = "-" if change is None else "clock" if abs(launch) + abs(capture) > abs(change) else "net"
            rows.append([f"``{row['endpoint']}``", fmt(before), fmt(row["slack_ps"]), f"``{net}``",
                         layers_text(route), fmt(share, 0), fmt(change), fmt(launch), fmt(capture), main])
        if rows:
            text.append(table(["Endpoint", "Factor 1", "Bound", "Net", "Length by layer", "Coupling share (%)",
                               "Stage", "Start", "Capture", "Main term"], rows))
        if moved_paths:
            text.append(
                f"At {len(moved_paths)} of these endpoints the worst path at factor 1 starts elsewhere, so no "
                "stage lines up. Their net is the bound path's slowest stage, and the stage and start change "
                "are left blank.")
            text.append("")
        text.append("What a fix would take")
        text.append("~~~~~~~~~~~~~~~~~~~~~")
        text.append("")
        text.append(
            "A shield (a grounded wire on each side) or a free track on each side takes the coupling of a "
            "named net to its signal neighbours close to zero and costs two tracks along its routed length, "
            "on the layers listed. A shield keeps the capacitance and so the factor-1 delay, and spacing "
            "lowers both. Moving a net to a higher layer, with its wider pitch, costs the vias and a track "
            "there. A register in the path costs a cycle of latency on the class and its neighbour's "
            "agreement. The track lengths below are for the listed nets only. Where the capture or launch "
            "clock moves more than the victim's stage, the fix belongs on the clock tree's unshared "
            "branches (shielded or double-spaced clock nets) rather than on the data nets.")
        text.append("")
        clock_text = []
        for level, names in clock_nets.items():
            length = sum(sum(routes[level].get(name, collections.Counter()).values()) for name in names)
            clock_text.append(f"{len(names)} clock nets of {level}, {fmt(length, 0)} um routed, would take about "
                              f"{fmt(2 * length, 0)} um of track")
        text.append(
            "Where the clock is the main term, the fix is a shielded or double-spaced rule on the clock nets. "
            "Applied to every clock net, " + ", and ".join(clock_text) + ", on the layers that the trees use "
            "now. The bound counts such nets at factor 2 on the late side and 0 on the early side, so a shield "
            "would take most of the clock's share out of every class at once.")
        text.append("")
        rows = []
        for (session, name), counter in totals.items():
            length = sum(counter.values())
            rows.append([session, name, fmt(length, 0), fmt(2 * length, 0), layers_text(counter)])
        text.append(table(["Session", "Class", "Victim length", "Track for shields", "Layers"], rows))

    # Limits
    text += ["What it leaves out", "------------------", ""]
    text.append(
        "The bound takes every neighbour as switching at the worst moment, with no timing windows, no "
        "logic correlation and no glitch check, so it overstates what a crosstalk analysis would find. It "
        "stands on the one nominal extraction, read at each corner with that corner's libraries, as sign-off "
        "does. Each bank's SRAMs and the sensor keep their Liberty views, which hold no coupling. In the top's "
        "own sessions a bank's tree is inside its Liberty view, so the paths into and out of the banks come "
        "from the flat sessions. Once the late and early sides are read apart (-max and -min), the timer "
        "keeps only the last file read for each side, so these read one SPEF of the whole design for each "
        "side, merged from the top's and eight copies of the bank's with each instance's path before every "
        "name. Read that way, every top net that reaches a bank pin misses the bank's loads (each such "
        "driver is annotated in part), where reading with -path leaves none, so the flat sessions stop "
        "before the bound and are left out of the default list.")
    text.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    with open(args.summary, "w") as handle:
        handle.write("First-order coupling bound (late parasitics at twice the coupling, early at none, one "
                     "nominal extraction, no timing windows):\n")
        handle.write("\n".join(summary) + "\n")
    check_report(args.output)
    print(f"coupling_bound: report {args.output}, summary {args.summary}")


def check_report(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = {lines[index] for index in range(len(lines) - 1)
             if lines[index] and set(lines[index + 1]) == {"-"} and len(lines[index + 1]) == len(lines[index])}
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        raise InputError(f"{path} has no section {', '.join(missing)}")


def check_command(args):
    check_report(args.report)
    print(f"coupling_bound: {args.report} holds every section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    spef = commands.add_parser("spef", help="coupling by net kind, and the scaled copy for the late side")
    spef.add_argument("--spef", required=True, help="SPEF extracted with every coupling capacitance")
    spef.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout")
    spef.add_argument("--scaled", required=True, help="copy with every coupling capacitance times the factor")
    spef.add_argument("--factor", type=float, default=2.0)
    spef.add_argument("--signoff-log", required=True, help="sign-off's extraction log, for its threshold")
    spef.add_argument("--nets", required=True, help="capacitance of every net, TSV")
    spef.add_argument("--kinds", required=True, help="capacitance by net kind, TSV")

    classify = commands.add_parser("classify", help="endpoints whose paths the report lists")
    classify.add_argument("--level", required=True, choices=["pb_bank", "pb_top", "flat"])
    classify.add_argument("--ends", required=True)
    classify.add_argument("--paths", type=int, default=3)

    report = commands.add_parser("report", help="the report and its summary")
    report.add_argument("--runs", required=True)
    report.add_argument("--session", action="append", required=True, help="name=level=sign-off facts file")
    report.add_argument("--level", action="append", required=True,
                        help="level=SPEF=sign-off SPEF=kinds TSV=nets TSV=DEF")
    report.add_argument("--tolerance", type=float, required=True)
    report.add_argument("--session-tolerance", type=float, required=True)
    report.add_argument("--flat-tolerance", type=float, required=True)
    report.add_argument("--compare", type=int, default=100)
    report.add_argument("--paths", type=int, default=3)
    report.add_argument("--output", required=True)
    report.add_argument("--summary", required=True)

    merge = commands.add_parser("merge", help="one SPEF of the flat design from the top's and the bank's")
    merge.add_argument("--top", required=True)
    merge.add_argument("--bank", required=True)
    merge.add_argument("--cell", default="pb_bank")
    merge.add_argument("--expect", type=int, default=0, help="number of bank instances the top must hold")
    merge.add_argument("--output", required=True)

    check = commands.add_parser("check", help="every section of a written report")
    check.add_argument("--report", required=True)

    args = parser.parse_args()
    {"spef": spef_command, "merge": merge_command, "classify": classify_command, "report": report_command, "check": check_command}[
        args.command](args)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"coupling_bound: FAIL {error}", file=sys.stderr)
        sys.exit(1)
