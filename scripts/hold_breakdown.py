#!/usr/bin/env python3
"""Tables of where a level's hold buffers go, from hold_breakdown.tcl's output and sign-off's power."""

import argparse
import csv
import os
import re
import statistics
import sys

SCAN_CLASSES = ["scan, same gate", "scan, across gates", "scan_in port"]
LATER_CLASSES = ["bank pins", "behind bank pins, crossbar", "behind bank pins, other", "SRAM inputs",
                 "output ports", "register to register", "other"]
PARTS = ["skew_ps", "spread_ps", "derate_ps", "reference_ps", "uncertainty_ps", "margin_ps", "rest_ps"]


# A buffer in front of a wide gate reaches thousands of endpoints.
csv.field_size_limit(sys.maxsize)


class InputError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def number(text):
    return None if text in ("NA", "", "-") else float(text)


def figures(path):
    return {row["figure"]: row["value"] for row in read_table(path)}


# Endpoints of both modes, each taken from the mode with the worse slack.
# On a tie, scan inputs keep the shift mode and everything else the
# functional one.
def merge(modes):
    merged = {}
    for mode, rows in modes.items():
        for row in rows:
            name = row["endpoint"]
            if name not in merged:
                merged[name] = row
                continue
            old = merged[name]
            new_slack = number(row["slack_with_ps"])
            old_slack = number(old["slack_with_ps"])
            preferred = "shift" if row["class"] in SCAN_CLASSES else "func"
            if old_slack is None and new_slack is not None:
                merged[name] = row
            elif new_slack is not None and new_slack < old_slack:
                merged[name] = row
            elif new_slack == old_slack and mode == preferred:
                merged[name] = row
    return merged


def class_order(groups):
    return SCAN_CLASSES + [f"port inputs, {group}" for group in groups] + LATER_CLASSES


def rank(order, name):
    if name not in order:
        raise InputError(f"unknown class '{name}'")
    return order.index(name)


# Each buffer goes to the first class, in list order, of the endpoints whose
# chosen path runs through it. A buffer on no such path goes by the
# endpoints that the netlist lets it reach. A buffer is spare when every
# endpoint whose path runs through it would keep the flow's margin without
# its whole chain.
def assign_buffers(buffers, endpoints, order):
    on_path = {}
    needed = set()
    for row in endpoints.values():
        without = number(row["slack_without_ps"])
        for buffer in filter(None, row["serving"].split(",")):
            on_path.setdefault(buffer, set()).add(row["class"])
            if without is None or without < number(row["margin_ps"]):
                needed.add(buffer)
    assigned = {}
    off_path = 0
    for row in buffers:
        name = row["buffer"]
        classes = on_path.get(name)
        spare = bool(classes) and name not in needed
        if not classes:
            off_path += 1
            classes = {endpoints[end]["class"] for end in filter(None, row["reached"].split(",")) if end in endpoints}
        if not classes:
            classes = {"other"}
        ranked = sorted(classes, key=lambda item: rank(order, item))
        assigned[name] = (ranked[0], len(ranked) > 1, spare)
    return assigned, off_path


def summary(values):
    if not values:
        return ["-", "-", "-"]
    return [f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"]


# Names such as bw_ or u_x_/D would read as references in reStructuredText.
def escape(text):
    return str(text).replace("_", r"\_")


def table(headers, rows):
    cells = [[escape(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def power_split(path, pattern, macros):
    totals = [0.0] * 4
    cells = [0.0] * 4
    holds = [0.0] * 4
    count = 0
    for row in read_table(path):
        values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        totals = [a + b for a, b in zip(totals, values)]
        if row["cell"] not in macros:
            cells = [a + b for a, b in zip(cells, values)]
        if pattern.match(row["instance"].split("/")[-1]):
            holds = [a + b for a, b in zip(holds, values)]
            count += 1
    return holds, cells, totals, count


def report(arguments):
    prefix = os.path.join(arguments.runs, "{}-{}.{}")
    modes = {mode: read_table(prefix.format(mode, "FF", "endpoints.tsv")) for mode in arguments.modes}
    level = figures(prefix.format(arguments.modes[0], "FF", "level.tsv"))
    buffers = read_table(prefix.format(arguments.modes[0], "FF", "buffers.tsv"))
    for mode in arguments.modes[1:]:
        other = {row["buffer"] for row in read_table(prefix.format(mode, "FF", "buffers.tsv"))}
        if other != {row["buffer"] for row in buffers}:
            raise InputError(f"the {mode} run found other hold buffers")
    if int(level["hold_buffers"]) != len(buffers):
        raise InputError("buffer list and level figures disagree")
    order = class_order(level["port_groups"].split())
    endpoints = merge(modes)
    for row in endpoints.values():
        rank(order, row["class"])
    assigned, off_path = assign_buffers(buffers, endpoints, order)

    served = [row for row in endpoints.values() if int(row["buffers"]) > 0]
    by_class = {name: [row for row in served if row["class"] == name] for name in order}
    used = [name for name in order if by_class[name] or any(value[0] == name for value in assigned.values())]
    text = [heading(f"Hold buffers of {arguments.level}", "=")]

    # Buffers by class
    text.append("\n" + heading("Buffers by class", "-"))
    text.append(f"\nThe level holds {len(buffers)} hold buffers. Each is counted once, under the first class "
                "below of the endpoints whose chosen hold path runs through it, and a buffer that serves "
                "several classes is counted as shared. "
                f"{off_path} buffers lie on no chosen path and are counted by the endpoints that their "
                "nets lead to. A buffer is spare when all its endpoints would keep the flow's margin at FF "
                "without their whole chain (a first-order estimate, and the other corners are not "
                "looked at).\n\n")
    rows = []
    for name in used:
        mine = [value for value in assigned.values() if value[0] == name]
        rows.append([name, len(mine), sum(1 for value in mine if value[1]), sum(1 for value in mine if value[2]),
                     len(by_class[name])])
    values = list(assigned.values())
    rows.append(["total", len(values), sum(1 for value in values if value[1]), sum(1 for value in values if value[2]),
                 len(served)])
    text.append(table(["class", "buffers", "shared", "spare", "endpoints"], rows))
    notes = {}
    for row in endpoints.values():
        if row["class"] == "other":
            notes[row["note"]] = notes.get(row["note"], 0) + 1
    if notes:
        listed = ", ".join(f"{count} {escape(note)}" for note, count in sorted(notes.items()))
        text.append(f"\nThe other endpoints are {listed}.\n")

    # Slack without the buffers
    text.append("\n" + heading("Hold slack without the buffers", "-"))
    text.append("\nSlack at FF with sign-off's constraints, for the endpoints that have hold buffers on their "
                "chosen path. The slack without them is the slack less the delay that the buffers add on "
                "that path (a first-order estimate, with the driver's load and slew left as they are). "
                "Figures are in ps.\n\n")
    rows = []
    for name in used:
        timed = [row for row in by_class[name] if number(row["slack_without_ps"]) is not None]
        if not timed:
            continue
        rows.append([name, len(timed)] + summary([number(row["slack_with_ps"]) for row in timed])[:2]
                    + summary([number(row["slack_without_ps"]) for row in timed]))
    text.append(table(["class", "endpoints", "with min", "with median", "without min", "without median",
                       "without max"], rows))

    # What each class needs
    text.append("\n" + heading("What the buffers pay for", "-"))
    text.append("\nThe need is the flow's margin less the slack without buffers, and it is the sum of the "
                "parts below. Skew is the capture clock's arrival less the launch clock's, both midway "
                "between early and late without derates. Spread is what the early and late clocks "
                "still differ by without derates (the Liberty pin capacitance ranges), and derate is "
                "what the 0.95 and 1.05 derates add, both after reconvergence. Reference is the capture "
                "clock against the register that a port's input delay refers to, which ports get in "
                "place of skew. Rest is the hold time less the data path delay, with a port's input "
                "delay counted in the data path. Medians per class, in ps (the parts' medians need not "
                "add up to the need's).\n\n")
    rows = []
    worst = []
    for name in used:
        timed = [row for row in by_class[name] if number(row["slack_without_ps"]) is not None]
        if not timed:
            continue
        need = [number(row["margin_ps"]) - number(row["slack_without_ps"]) for row in timed]
        rows.append([name, f"{statistics.median(need):.1f}"]
                    + [f"{statistics.median(number(row[part]) for row in timed):.1f}" for part in PARTS])
        row = min(timed, key=lambda item: number(item["slack_without_ps"]))
        worst.append([name, row["endpoint"], row["slack_without_ps"]] + [row[part] for part in PARTS])
    labels = ["skew", "spread", "derate", "reference", "uncertainty", "margin", "rest"]
    text.append(table(["class", "need"] + labels, rows))
    text.append("\nThe worst endpoint of each class (least slack without buffers), in ps:\n\n")
    text.append(table(["class", "endpoint", "without"] + labels, worst))

    # Scan links
    links = [row for row in endpoints.values() if row["gate"] in ("same", "across")]
    text.append("\n" + heading("Scan links and the clock tree", "-"))
    text.append("\nEvery link of a scan chain between two flops, with or without buffers. Gate is the clock "
                "gate that each flop's clock comes from (the root clock counts as one), and leaf is the "
                "clock net at the flop's pin.\n\n")
    rows = []
    for gate in ("same", "across"):
        for leaf in ("same", "across"):
            group = [row for row in links if row["gate"] == gate and row["leaf"] == leaf]
            buffered = [row for row in group if int(row["buffers"]) > 0]
            rows.append([f"{gate} gate", f"{leaf} leaf", len(group), len(buffered),
                         sum(int(row["buffers"]) for row in buffered)])
    text.append(table(["gate", "leaf", "links", "buffered", "buffers on them"], rows))

    # Area and power
    pattern = re.compile(arguments.hold_pattern)
    holds, cells, totals, count = power_split(arguments.power, pattern, set(level["macro_cells"].split()))
    if count != len(buffers):
        raise InputError(f"{arguments.power} has {count} hold buffers, the layout {len(buffers)}")
    hold_area = float(level["hold_area_um2"])
    cell_area = float(level["cell_area_um2"])
    text.append("\n" + heading("Area and power", "-"))
    text.append("\nArea is taken from the LEF sizes of the standard cells, with macros, fill, decaps and taps "
                "left out. Power is sign-off's per-instance power at TT with the workload's activity. "
                "It is given against the level's standard cells and against every instance of the level "
                f"(macros {escape(level['macro_cells']) or 'none'} included, as far as their views carry power). "
                "Power is in uW.\n\n")
    rows = [["area (um2)", f"{hold_area:.1f}", f"{cell_area:.1f}", f"{100 * hold_area / cell_area:.1f}", "-", "-"]]
    for label, index in (("total", 3), ("internal", 0), ("switching", 1), ("leakage", 2)):
        rows.append([label, f"{holds[index] * 1e6:.1f}", f"{cells[index] * 1e6:.1f}",
                     f"{100 * holds[index] / cells[index]:.1f}" if cells[index] else "-",
                     f"{totals[index] * 1e6:.1f}", f"{100 * holds[index] / totals[index]:.1f}" if totals[index] else "-"])
    text.append(table(["figure", "hold buffers", "standard cells", "share %", "all instances", "share %"], rows))

    # Clock latency
    text.append("\n" + heading("Clock latency", "-"))
    text.append("\nClock arrival at the level's own registers (macros and clock gates left out), midway "
                "between early and late, in ps.\n\n")
    rows = []
    for corner in arguments.corners:
        for row in read_table(prefix.format(arguments.modes[0], corner, "clock.tsv")):
            rows.append([corner, row["clock"], row["registers"], row["min_ps"], row["mean_ps"], row["max_ps"]])
    text.append(table(["corner", "clock", "registers", "min", "mean", "max"], rows))

    with open(arguments.output, "w") as handle:
        handle.write("".join(text))
    with open(arguments.endpoints, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(modes[arguments.modes[0]][0].keys()), delimiter="\t")
        writer.writeheader()
        for name in sorted(endpoints, key=lambda item: (rank(order, endpoints[item]["class"]), item)):
            writer.writerow(endpoints[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level, for the title")
    parser.add_argument("--runs", required=True, help="folder of hold_breakdown.tcl's tables")
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--endpoints", required=True, help="merged endpoint table to write")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["FF", "SS"])
    parser.add_argument("--hold-pattern", default=r"^hold[0-9]+")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except (InputError, KeyError, ValueError, csv.Error) as error:
        print(f"hold_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"hold_breakdown: {arguments.output} and {arguments.endpoints} written")


if __name__ == "__main__":
    main()
