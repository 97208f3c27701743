#!/usr/bin/env python3
"""Tables of where the cycle goes on each level, from cycle_classes.tcl's output."""

import argparse
import collections
import csv
import os
import re
import sys

SPLIT = ["launch_ps", "cells_ps", "wires_ps", "setup_ps", "uncertainty_ps", "skew_ps", "derate_ps"]
NUMBERS = ["slack_ps", "period_ps", "launch_latency_ps", "capture_latency_ps", "crpr_ps", "residual_ps"] + SPLIT

# Classes by startpoint and endpoint, first match wins. Each entry is the
# class, then patterns for the start and the end (None matches anything).
# A clock pair of sens_clk to clk goes to the sensor crossing before these.
BANK_CLASSES = [
    ("scan ports", r"^scan_in", None),
    ("scan ports", None, r"^scan_out"),
    ("write bus data", r"^bw_data", None),
    ("write meta and length", r"^bw_(meta|len|valid)", None),
    ("request bus", r"^br_", None),
    ("port rst_n", r"^rst_n$", None),
    ("bank read", r"^u_data_sram_\d+\.u_macro/rd_out", None),
    ("bank read", None, r"^u_read_rotate\."),
    ("crossbar", None, r"^bd_"),
    ("write result to the handle queue", None, r"^ba_"),
    ("bank status and write steer", None, r"^bs_"),
    ("SRAM write data and address", None, r"^u_data_sram_\d+\.u_macro/"),
    ("row allocation", None, r"^(u_alloc|u_meta|u_meta_sram)\."),
]

TOP_CLASSES = [
    ("scan ports", r"^scan_in", None),
    ("scan ports", None, r"^scan_out"),
    ("hd_ready into the handle queue", r"^hd[01]_ready$", None),
    ("port rst_n", r"^(rst_n|sens_rst_n)$", None),
    ("write bus data", None, r"^g_bank\[\d+\]\.u_bank/bw_data"),
    ("write meta and length", None, r"^g_bank\[\d+\]\.u_bank/bw_(meta|len|valid)"),
    ("request bus", None, r"^g_bank\[\d+\]\.u_bank/br_"),
    ("write result to the handle queue", r"^g_bank\[\d+\]\.u_bank/ba_", None),
    ("bank status and write steer", r"^g_bank\[\d+\]\.u_bank/bs_", None),
    ("crossbar", r"^g_bank\[\d+\]\.u_bank/bd_", None),
    ("crossbar", r"^u_egress_xbar\..*select_stage", r"^u_egress_xbar\."),
    ("port {}", r"^(wr0|wr1|rq0|rq1|hd0|hd1|reg)_", None),
    ("port {}", None, r"^(wr0|wr1|rq0|rq1|rd0|rd1|hd0|hd1|reg)_"),
    ("write bus data", None, r"^u_ingress\d\.beat_data"),
    ("write meta and length", None, r"^u_ingress\d\."),
    ("bank status and write steer", None, r"^(u_steer\.|u_write_bus\.)"),
    ("request bus", None, r"^u_read_issue\."),
    ("write result to the handle queue", None, r"^u_handle_return\."),
    ("crossbar", None, r"^u_egress_xbar\."),
    ("register port", None, r"^u_regs\."),
]

ORDER = [
    "write bus data", "write meta and length", "request bus", "row allocation", "SRAM write data and address",
    "bank read", "write result to the handle queue", "hd_ready into the handle queue",
    "bank status and write steer", "crossbar", "register port",
] + [f"port {prefix}_" for prefix in ("wr0", "wr1", "rq0", "rq1", "rd0", "rd1", "hd0", "hd1", "reg")] + [
    "port rst_n", "scan ports", "sensor crossing", "other",
]

BANK_PIN = re.compile(r"^g_bank\[\d+\]\.u_bank/")

GROUP_ORDER = ["wr0", "wr1", "rq0", "rq1", "rd0", "rd1", "hd0", "hd1", "hd_ready", "reg", "rst_n",
               "sens_rst_n", "scan"]


class InputError(Exception):
    pass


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
            fields = sum(value is not None for key, value in row.items() if key is not None)
            fields += len(row.get(None) or [])
            raise InputError(f"{path}:{number}: row has {fields} fields against {len(header)}")
    if not rows and not allow_empty:
        raise InputError(f"{path} holds no rows")
    return rows


def number(text, where):
    if text in ("NA", "-"):
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number") from None


def figures(path):
    return {row["figure"]: row["value"] for row in read_table(path)}


def setup_rows(path):
    rows = read_table(path, allow_empty=True)
    for index, row in enumerate(rows, start=2):
        for name in NUMBERS:
            if name not in row:
                raise InputError(f"{path}: no column {name}")
            row[name] = number(row[name], f"{path}:{index}")
            if row[name] is None:
                raise InputError(f"{path}:{index}: {name} is missing")
    return rows


def classify(level, row):
    if row["start_clock"] == "sens_clk" and row["end_clock"] == "clk":
        return "sensor crossing"
    table = BANK_CLASSES if level == "pb_bank" else TOP_CLASSES
    for name, start, end in table:
        found = None
        if start is not None:
            found = re.search(start, row["startpoint"])
            if not found:
                continue
        if end is not None:
            match = re.search(end, row["endpoint"])
            if not match:
                continue
            found = found or match
        if "{}" in name:
            return name.format(found.group(1) + "_")
        return name
    return "other"


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def fmt(value, digits=1):
    return "" if value is None else f"{value:,.{digits}f}"


def simple_table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def class_cell(name):
    return f"port {literal(name[5:])}" if name.startswith("port ") else name


def class_summary(main, wide):
    table = collections.OrderedDict()
    for name in ORDER:
        table[name] = {"fail": 0, "wide": 0, "worst": None}
    for row in wide:
        entry = table[row["class"]]
        entry["wide"] += 1
    for row in main:
        entry = table[row["class"]]
        entry["fail"] += 1
    for row in wide:
        entry = table[row["class"]]
        if entry["worst"] is None or row["slack_ps"] < entry["worst"]["slack_ps"]:
            entry["worst"] = row
    return table


def split_rows(summary):
    rows = []
    for name, entry in summary.items():
        worst = entry["worst"]
        if worst is None:
            continue
        rows.append([class_cell(name), fmt(worst["slack_ps"])] + [fmt(worst[part]) for part in SPLIT]
                    + [fmt(worst["launch_latency_ps"]), fmt(worst["capture_latency_ps"]), fmt(worst["crpr_ps"])])
    return rows


def parse_flat(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    banks = {}
    budgets = {}
    overrun = ""
    section = None
    for line in lines:
        if line.startswith("Bank instances, worst setup slack"):
            section = "banks"
            continue
        if line.startswith("Bank port budgets"):
            section = "budgets"
            continue
        if not line.strip() or line.startswith("instance"):
            if not line.strip():
                section = None
            continue
        fields = line.split()
        if section == "banks":
            if len(fields) != 4:
                raise InputError(f"{path}: unparsed bank line '{line}'")
            banks[fields[0]] = [number(field, path) for field in fields[1:]]
        elif section == "budgets":
            if re.match(r"^(\d+ budgets? (is|are) overrun|no budget)", line):
                overrun = line.strip()
                continue
            if len(fields) != 7:
                raise InputError(f"{path}: unparsed budget line '{line}'")
            budgets[fields[0]] = fields[1:]
    summary = [line for line in lines if line.startswith("setup WNS")]
    if not banks or not budgets or not summary:
        raise InputError(f"{path}: no bank or budget table or WNS line")
    return f"{summary[0]}, {overrun}" if overrun else summary[0], banks, budgets


def signoff_count(path, threshold):
    count = 0
    worst = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmax\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise InputError(f"{path}: unparsed slack row '{line.strip()}'")
            slack = float(fields[4]) * 1000
            if slack < threshold:
                count += 1
            worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise InputError(f"{path} has no setup rows")
    return count, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="folder of cycle_classes.tcl's tables")
    parser.add_argument("--level", action="append", required=True, help="pb_bank or pb_top, once each")
    parser.add_argument("--threshold", type=float, default=0.0, help="slack of the main list, ps")
    parser.add_argument("--wide", type=float, default=170.0, help="slack of the wider list, ps")
    parser.add_argument("--signoff", action="append", default=[],
                        help="LEVEL=sta.tsv of sign-off's run, whose counts must match")
    parser.add_argument("--release", action="append", default=[],
                        help="LEVEL=sta.tsv of the release's sign-off at 1000 ps, to count its endpoints under "
                             "the wider slack")
    parser.add_argument("--bank-latency", help="the bank view's .latency file at SS, to split top paths at "
                                               "the bank pins against the bank's registers")
    parser.add_argument("--flat", help="flat timing's func-SS.rpt")
    parser.add_argument("--output", required=True, help="reStructuredText tables")
    parser.add_argument("--endpoints", help="every listed endpoint with its class, as TSV")
    args = parser.parse_args()

    def pairs(items, option):
        found = {}
        for item in items:
            level, _, path = item.partition("=")
            if not path:
                raise InputError(f"{option} {item} is not LEVEL=path")
            found[level] = path
        return found

    signoff = pairs(args.signoff, "--signoff")
    release = pairs(args.release, "--release")
    bank_latency = None
    if args.bank_latency:
        if not os.path.isfile(args.bank_latency):
            raise InputError(f"missing file {args.bank_latency}")
        with open(args.bank_latency) as handle:
            bank_latency = number(handle.read().strip(), args.bank_latency)

    def tag(value):
        return f"{value:g}"

    text = []
    listing = []
    notes = []
    for level in args.level:
        base = os.path.join(args.runs, f"{level}.func-SS")
        main_rows = setup_rows(f"{base}.under{tag(args.threshold)}.setup.tsv")
        wide_rows = setup_rows(f"{base}.under{tag(args.wide)}.setup.tsv")
        for run in (args.threshold, args.wide):
            run_figures = figures(f"{base}.under{tag(run)}.run.tsv")
            for name in ("edge_unexpected", "residual_unexplained"):
                if run_figures.get(name) != "0":
                    raise InputError(f"{level} at {tag(run)} ps: {name} is {run_figures.get(name)}")
        if not wide_rows:
            raise InputError(f"{base}.under{tag(args.wide)}.setup.tsv lists no endpoint")

        # The main list must be the wider one cut at the threshold.
        main_names = {row["endpoint"] for row in main_rows}
        cut = {row["endpoint"] for row in wide_rows if row["slack_ps"] < args.threshold}
        if main_names != cut:
            raise InputError(f"{level}: {len(main_names ^ cut)} endpoints differ between the runs at "
                             f"{tag(args.threshold)} and {tag(args.wide)} ps")
        if level in signoff:
            count, worst = signoff_count(signoff[level], args.threshold)
            ours = min(row["slack_ps"] for row in wide_rows)
            if count != len(main_rows) or abs(worst - ours) > 0.1:
                raise InputError(f"{level}: sign-off has {count} endpoints under {tag(args.threshold)} ps and "
                                 f"{worst:.1f} ps worst, this run {len(main_rows)} and {ours:.1f} ps")
            notes.append(f"{level}: {count} endpoints under {tag(args.threshold)} ps and {worst:.1f} ps worst, "
                         "as in sign-off")

        if level in release:
            earlier = {}
            with open(release[level]) as handle:
                for line in handle:
                    if line.startswith("slack\tmax\t"):
                        fields = line.rstrip("\n").split("\t")
                        if len(fields) != 7:
                            raise InputError(f"{release[level]}: unparsed slack row '{line.strip()}'")
                        earlier[fields[5]] = float(fields[4]) * 1000
            if not earlier:
                raise InputError(f"{release[level]} has no setup rows")
            tight = {name for name, slack in earlier.items() if slack < args.wide}
            notes.append(f"{level}: {len(tight)} endpoints under {tag(args.wide)} ps at 1000 ps in the release, "
                         f"{len(tight & main_names)} of them under {tag(args.threshold)} ps here, and "
                         f"{len(main_names - tight)} endpoints under {tag(args.threshold)} ps here that had "
                         f"{tag(args.wide)} ps or more")

        # The bank view's pin checks hold the bank's own clock tree, so a
        # path into a bank pin shows a large skew and a negative setup
        # time. Moving the bank's mean latency from the pin to its registers
        # gives the skew against them, as for any other register.
        if bank_latency is not None and level == "pb_top":
            for row in main_rows + wide_rows:
                if row["end_kind"] == "macro" and BANK_PIN.search(row["endpoint"]):
                    row["capture_latency_ps"] += bank_latency
                    row["skew_ps"] -= bank_latency
                    row["setup_ps"] += bank_latency
                if row["start_kind"] == "macro" and BANK_PIN.search(row["startpoint"]):
                    row["launch_latency_ps"] += bank_latency
                    row["skew_ps"] += bank_latency
                    row["launch_ps"] -= bank_latency

        for row in main_rows + wide_rows:
            row["class"] = classify(level, row)
            if row["class"] not in ORDER:
                raise InputError(f"{level}: class '{row['class']}' is in no table")
        for row in wide_rows:
            listing.append([level, row["class"], row["endpoint"], row["startpoint"], f"{row['slack_ps']:.2f}"])

        summary = class_summary(main_rows, wide_rows)
        rows = []
        for name, entry in summary.items():
            if not entry["wide"]:
                continue
            worst = entry["worst"]
            rows.append([class_cell(name), fmt(worst["slack_ps"]), f"{entry['fail']:,}", f"{entry['wide']:,}",
                         literal(worst["startpoint"]), literal(worst["endpoint"])])
        if not rows:
            raise InputError(f"{level}: empty class table")
        rows.append(["all", fmt(min(row["slack_ps"] for row in wide_rows)), f"{len(main_rows):,}",
                     f"{len(wide_rows):,}", "", ""])
        text.append(f"{level}, setup at SS\n{'~' * (len(level) + 15)}\n")
        text.append(simple_table(["Class", "Worst slack (ps)", f"Under {tag(args.threshold)} ps",
                                f"Under {tag(args.wide)} ps", "Startpoint", "Endpoint"], rows))
        split = split_rows(summary)
        text.append(f"\nSplit of each class's worst path at {level} (ps):\n")
        text.append(simple_table(["Class", "Slack", "Launch", "Cells", "Wires",
                                "Setup", "Uncertainty", "Skew", "Derate", "Launch latency",
                                "Capture latency", "Credit"], split))

        others = collections.Counter()
        for row in wide_rows:
            if row["class"] == "other":
                others[(bus(row["startpoint"]), bus(row["endpoint"]))] += 1
        if others:
            text.append(f"\nIn class other at {level}:\n")
            text.append(simple_table(["Startpoint", "Endpoint", "Endpoints"],
                                   [[literal(start), literal(end), str(count)]
                                    for (start, end), count in others.most_common()]))
        text.append("\n")

        # Port windows
        setup_ports = read_table(f"{base}.ports.tsv")
        hold_ports = read_table(os.path.join(args.runs, f"{level}.func-FF.ports.tsv"))
        hold = {(row["group"], row["direction"]): row for row in hold_ports}
        rows = []
        order = GROUP_ORDER if level == "pb_top" else []
        for row in sorted(setup_ports, key=lambda row: (order.index(row["group"]) if row["group"] in order
                                                        else len(order), row["direction"])):
            key = (row["group"], row["direction"])
            if key not in hold:
                raise InputError(f"{level}: port group {key} has no hold figures")
            setup = number(row["setup_ps"], f"{base}.ports.tsv")
            with_buffers = number(hold[key]["hold_with_ps"], "FF ports")
            without = number(hold[key]["hold_without_ps"], "FF ports")
            window = None if setup is None or without is None else setup + without
            rows.append([literal(row["group"]), row["direction"], row["ports"], fmt(setup), fmt(with_buffers),
                         fmt(without), fmt(window)])
        text.append(f"Port windows at {level} (ps):\n")
        text.append(simple_table(["Group", "Direction", "Ports", "Setup at SS", "Hold at FF",
                                "Hold without buffers", "Window"], rows))
        text.append("\n")

    if args.flat:
        line, banks, budgets = parse_flat(args.flat)
        rows = []
        for name in sorted(banks):
            crossing, inside, alone = banks[name]
            into, into_left, into_port, out, out_left, out_port = budgets.get(name, ["", "", "", "", "", ""])
            rows.append([literal(name), fmt(crossing), fmt(inside), into, into_left, literal(into_port), out,
                         out_left, literal(out_port)])
        text.append(f"Flat timing ({line}):\n")
        text.append(simple_table(["Bank", "Crossing slack", "Inside", "Into bank", "Left", "Port", "Out of bank",
                                "Left", "Port"], rows))

    if notes:
        text.append("\n" + "\n".join(f"- {note}" for note in notes) + "\n")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            handle.write("level\tclass\tendpoint\tstartpoint\tslack_ps\n")
            for row in listing:
                handle.write("\t".join(row) + "\n")
    print(f"cycle_classes: tables in {args.output}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"cycle_classes: FAIL {error}", file=sys.stderr)
        sys.exit(1)
