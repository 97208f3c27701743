"""Leakage of both levels by corner, and sign-off's workload power, as one table with its checks."""

import argparse
import functools
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = ("pb_bank", "pb_top")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Failed(Exception):
    pass


def read_run(path):
    if not path.is_file():
        raise Failed(f"missing {path}")
    run = {"libraries": [], "leakage": {}, "counts": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "level":
                run["level"] = fields[1]
            elif fields[0] == "corner":
                run["corner"], run["voltage"], run["temperature"] = fields[1], float(fields[2]), float(fields[3])
            elif fields[0] == "library":
                run["libraries"].append({"status": fields[1], "voltage": float(fields[2]), "temperature": float(fields[3]),
                                         "conditions": fields[4], "path": fields[5]})
            elif fields[0] == "leakage":
                run["counts"][fields[1]] = int(fields[2])
                run["leakage"][fields[1]] = float(fields[3])
            elif fields[0] == "pins":
                run["pins"], run["unannotated"] = int(fields[1]), int(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Failed(f"{path} line {number} is not understood: {line!r}")
    for key in ("level", "corner", "pins"):
        if key not in run:
            raise Failed(f"{path} has no {key} line")
    return run


def cells(run):
    return sum(watts for group, watts in run["leakage"].items() if group.startswith("cells"))


def total(run):
    return sum(run["leakage"].values())


@functools.cache
def library_text(path):
    path = Path(path)
    return gzip.decompress(path.read_bytes()).decode(errors="replace") if path.suffix == ".gz" else path.read_text(errors="replace")


def states_leakage(run, cell):
    """Whether any library of the run gives the cell a leakage figure."""
    for library in run["libraries"]:
        text = library_text(library["path"])
        found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
        if not found:
            continue
        body = re.split(r"\n\s*cell\s*\(", text[found.end():], maxsplit=1)[0]
        if re.search(r"\b(cell_leakage_power|leakage_power)\s*[(:]", body):
            return True
    return False


def figures(signoff, config):
    path = signoff / config / "report.json"
    if not path.is_file():
        raise Failed(f"missing {path}")
    found = json.loads(path.read_text()).get("figures", {})
    needed = ("power_mw", "leakage_power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw")
    if missing := [key for key in needed if key not in found]:
        raise Failed(f"{path} has no {', '.join(missing)}")
    return found


def macro_mw(configs, config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    settings, queue = {}, [configs / f"{config}.toml"]
    while queue:
        path = queue.pop(0)
        if not path.is_file():
            raise Failed(f"missing {path}")
        data = tomllib.loads(path.read_text())
        settings |= data.get("power", {}).get("macro_mw", {})
        include = data.get("include", [])
        queue += [configs.parent / name for name in ([include] if isinstance(include, str) else include)]
    return settings


def instance_power(signoff, config, pattern):
    path = signoff / config / "power" / "instances.tsv"
    if not path.is_file():
        raise Failed(f"missing {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines()[1:]]
    return sum(float(row[5]) for row in rows if re.fullmatch(pattern, row[1]))


def mw(watts, digits=4):
    return f"{watts * 1e3:#.{digits}g}".rstrip(".")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--configs", type=Path, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    corners = [entry.split(":")[0] for entry in args.corners.split()]
    runs = {(level, name): read_run(args.work / f"{level}_{name}.tsv") for level in LEVELS for name in corners + ["TT_1200"]}
    faults = []

    # Runs that a check can trust
    for (level, name), run in runs.items():
        if run["level"] != level or run["corner"] != name.split("_")[0]:
            faults.append(f"{level}_{name}: the file holds {run['level']} at {run['corner']}")
        if run["unannotated"]:
            faults.append(f"{level} {name}: {run['unannotated']} of {run['pins']} pins have no workload activity")
    bank = {name: runs["pb_bank", name] for name in corners + ["TT_1200"]}
    top = {name: runs["pb_top", name] for name in corners + ["TT_1200"]}
    copies = top["TT"]["counts"].get("bank", 0)
    if copies == 0:
        faults.append("the top has no instance of pb_bank")
    for name in corners:
        for label, watts in (("bank cells", cells(bank[name])), ("bank SRAMs", bank[name]["leakage"].get("sram", 0.0)),
                             ("top's own cells", cells(top[name]))):
            if not watts > 0:
                faults.append(f"{label} at {name}: leakage {watts}")
        for group, cell in (("bank", "pb_bank"), ("sensor", "pvt_sensor")):
            if not top[name]["leakage"].get(group, 0.0) > 0 and states_leakage(top[name], cell):
                faults.append(f"{cell} at {name}: its view states a leakage, and the timer gives 0")
    sensor_stated = any(states_leakage(top[name], "pvt_sensor") for name in corners)
    sensor_mw = macro_mw(args.configs, "pb_top").get("pvt_sensor", 0.0)

    # TT leakage against sign-off, each grade with its own workload
    checks = []
    for level, config, run in (("pb_bank", "pb_bank", bank["TT"]), ("pb_bank", "pb_bank_1200", bank["TT_1200"]),
                               ("pb_top", "pb_top", top["TT"]), ("pb_top", "pb_top_1200", top["TT_1200"])):
        stated = figures(args.signoff, config)["leakage_power_mw"] / 1e3
        deviation = 100 * (total(run) - stated) / stated if stated else float("inf")
        ok = abs(deviation) <= args.tolerance
        checks.append([config, mw(total(run), 6), mw(stated, 6), f"{deviation:+.4f}", "pass" if ok else "FAIL"])
        if not ok:
            faults.append(f"{config}: TT leakage {mw(total(run))} mW against sign-off's {mw(stated)} mW "
                          f"({deviation:+.4f}%, tolerance {args.tolerance}%)")

    # What sign-off's workload power holds
    power_rows = []
    for level, grade, config in (("pb_bank", "1.0 GHz", "pb_bank"), ("pb_bank", "1.2 GHz", "pb_bank_1200"),
                                 ("pb_top", "1.0 GHz", "pb_top"), ("pb_top", "1.2 GHz", "pb_top_1200")):
        found = figures(args.signoff, config)
        assumed = macro_mw(args.configs, config)
        if level == "pb_bank":
            count = bank["TT"]["counts"].get("sram", 0)
            sram_liberty = instance_power(args.signoff, config, r"fakeram_\w+") * 1e3
            masters = [line.split("\t")[1] for line in (args.signoff / config / "power" / "instances.tsv").read_text().splitlines()[1:]]
            copies_of = {name: masters.count(name) for name in assumed}
            expected = sram_liberty + sum(assumed[name] * copies_of[name] for name in assumed)
            holds = (f"its own cells and {count} SRAMs, with their Liberty power ({sram_liberty:.4g} mW) and the assumed "
                     + " and ".join(f"{assumed[name]:g} mW for each of {copies_of[name]} {name}" for name in assumed))
        else:
            bank_config = config.replace("pb_top", "pb_bank")
            bank_mw = figures(args.signoff, bank_config)["power_mw"]
            sensor_liberty = instance_power(args.signoff, config, "pvt_sensor") * 1e3
            expected = copies * bank_mw + assumed.get("pvt_sensor", 0.0) + sensor_liberty
            holds = (f"its own cells, {copies} banks at {bank_config}'s {bank_mw:.4g} mW each, and the sensor's assumed "
                     f"{assumed.get('pvt_sensor', 0.0):g} mW (its Liberty adds {sensor_liberty:.2g} mW)")
        if abs(found["macro_power_mw"] - expected) > 1e-6 * found["macro_power_mw"]:
            faults.append(f"{config}: macro_power_mw {found['macro_power_mw']:.6g} is not {expected:.6g}, as its parts give")
        power_rows.append([config, grade, mw(found["power_mw"] / 1e3), mw(found["macro_power_mw"] / 1e3),
                           mw(found["leakage_power_mw"] / 1e3), holds])

    # Conditions as the libraries state them
    header = ["Leakage (mW)"]
    for name in corners:
        run = bank[name]
        kit = {(library["voltage"], library["temperature"]) for library in run["libraries"] if library["status"] == "corner"}
        if len(kit) != 1:
            faults.append(f"{name}: the libraries state {len(kit)} different conditions")
        voltage, temperature = sorted(kit)[0] if kit else (0, 0)
        header.append(f"{name} ({voltage:.2f} V, {temperature:g} C)")
    single = sorted({Path(library["path"]).name for name in corners for library in bank[name]["libraries"]
                     if library["status"] == "single_view"})

    def row(label, value):
        return [label] + [value(name) for name in corners]

    leakage_rows = [
        row("bank, own cells", lambda name: mw(cells(bank[name]))),
        row(f"bank, {bank['TT']['counts'].get('sram', 0)} SRAMs (single view)", lambda name: mw(bank[name]["leakage"].get("sram", 0.0))),
        row("bank", lambda name: mw(total(bank[name]))),
        row("top's own cells", lambda name: mw(cells(top[name]))),
        row("sensor", lambda name: mw(top[name]["leakage"].get("sensor", 0.0)) if sensor_stated else "not stated"),
        row(f"top with {copies} banks", lambda name: mw(cells(top[name]) + top[name]["leakage"].get("sensor", 0.0) + copies * total(bank[name]))),
    ]
    vt_rows = []
    for label, runs_by_corner in (("bank", bank), ("top", top)):
        for vt, vt_name in VT_NAMES.items():
            vt_rows.append(row(f"{label}, {vt_name} ({runs_by_corner['TT']['counts'].get('cells_' + vt, 0)} cells)",
                               lambda name, r=runs_by_corner, v=vt: mw(r[name]["leakage"].get("cells_" + v, 0.0))))

    ss_ratio = cells(bank["SS"]) / cells(bank["TT"]) if cells(bank["TT"]) > 0 else 0.0
    views = {(library["voltage"], library["temperature"]) for name in corners for library in bank[name]["libraries"]
             if library["status"] == "single_view"}
    view = " and ".join(f"{voltage:g} V and {temperature:g} C" for voltage, temperature in sorted(views))

    grade_shift = max(abs(100 * (total(runs[level, "TT_1200"]) - total(runs[level, "TT"])) / total(runs[level, "TT"]))
                      for level in LEVELS if total(runs[level, "TT"]) > 0)

    text = ["Leakage by corner", "=================", ""]
    text.append(
        "Leakage of the routed netlists of both levels, with the kit's libraries of each corner and the state "
        "probabilities of the testbench's sustained workload at 1.0 GHz. Parasitics were not loaded, since leakage "
        "does not depend on them. The netlists leave out fill, decap and tap cells, which have no leakage in the kit's "
        "Liberty. The top's total counts each bank with the bank's own run at the same corner. The 1.2 GHz grade's "
        f"workload moves the TT leakage by {grade_shift:.2f}% at most, so the table serves both grades.\n")
    text.append(table(header, leakage_rows))
    text.append("")
    text.append(
        f"The SRAMs ({', '.join(single)}) have a single Liberty view, at {view}, which is read at every "
        "corner. Their leakage is therefore the same in every column and is not a corner figure, so the SS and FF "
        "totals of the bank and the top are estimates. "
        + (f"If the SRAMs rose from TT to SS as the bank's own cells do ({ss_ratio:.1f} times), the {copies} banks' SRAMs "
           f"alone would leak about {mw(copies * ss_ratio * bank['TT']['leakage'].get('sram', 0.0), 3)} mW at SS, so the "
           "SS total is a floor rather than a budget figure. ")
        + ("The sensor's views state no leakage at any corner, so its leakage is not known and the top's total leaves "
           f"it out. Sign-off counts the sensor with an assumed {sensor_mw:g} mW of total power at TT. " if not sensor_stated else "")
        + "The standard cells by threshold voltage:\n")
    text.append(table(header, vt_rows))
    text.append("")
    text.append("Check against sign-off")
    text.append("----------------------")
    text.append("")
    text.append(
        "Sign-off's leakage_power_mw is the sum of the Liberty leakage of every leaf instance of the level at TT, "
        "under the workload's activity. At the bank that includes the SRAMs. At the top the banks' abstract views "
        "and the sensor's view state no leakage, so it is the top's own cells alone, and the banks' leakage is "
        "counted only inside macro_power_mw. The TT leakage is taken once "
        "with each grade's workload and must match the figure of that grade within "
        f"{args.tolerance:g}%.\n")
    text.append(table(["Configuration", "This check (mW)", "Sign-off (mW)", "Deviation (%)", "Result"], checks))
    text.append("")
    text.append("Workload power at TT")
    text.append("--------------------")
    text.append("")
    text.append(
        "Total power is sign-off's, from the routed layout with its TT parasitics and the workload's activity at "
        "each grade's clock. Every total includes the level's leakage at TT. The top's total holds the banks, each "
        "counted with its own run's total, so the bank rows must not be added to it.\n")
    text.append(table(["Configuration", "Grade", "Power (mW)", "Macros (mW)", "Leakage (mW)", "Includes"], power_rows))
    if faults:
        text += ["", "Failures", "--------", ""] + [f"* {fault}" for fault in faults]
    args.output.write_text("\n".join(text) + "\n")

    for fault in faults:
        print(f"power-corners: FAIL {fault}")
    for check in checks:
        print(f"power-corners: {check[0]} TT leakage {check[1]} mW, sign-off {check[2]} mW, {check[3]}% {check[4]}")
    print(f"power-corners: {'FAIL' if faults else 'PASS'}, table in {args.output}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as failure:
        print(f"power-corners: FAIL {failure}")
        sys.exit(1)
