#!/usr/bin/env python3
"""Endpoint slacks of the flow's own views against sign-off's, for the hold and setup margins."""

import argparse
import concurrent.futures
import os
import subprocess
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
SCRIPT = REPOSITORY / "scripts" / "hold_margin.tcl"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
MODES = ("func", "shift")
WINDOW_PS = 60.0
SHOWN = 10

# Cell library releases, as sign-off reads them
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

# Views timed: layout, parasitics, corner and check
RUNS = {
    "signoff_FF": ("routed", "signoff", "FF", "min"),
    "flow_FF": ("routed", "flow", "FF", "min"),
    "estimate_FF": ("global_route", "estimate", "FF", "min"),
    "signoff_SS": ("routed", "signoff", "SS", "max"),
    "flow_SS": ("routed", "flow", "SS", "max"),
}

# Sign-off's view first, then the view held against it
COMPARISONS = (
    ("hold_routed", "signoff_FF", "flow_FF", "hold at FF, routed, flow extraction"),
    ("hold_estimate", "signoff_FF", "estimate_FF", "hold at FF, global route, placement estimate"),
    ("setup_routed", "signoff_SS", "flow_SS", "setup at SS, routed, flow extraction"),
)


def libraries(release, level, corner):
    nldm = PLATFORM / "lib" / "NLDM"
    patched = release / "signoff" / level / "liberty" / str(nldm).lstrip("/")
    files = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family, release_date in FAMILIES.items():
            name = f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{release_date}.lib"
            if family != "SEQ":
                files.append(str(nldm / f"{name}.gz"))
            elif (patched / name).exists():
                files.append(str(patched / name))
            else:
                files.append(str(nldm / name))
    role = {"FF": "fast", "SS": "slow"}[corner]
    if level == "pb_top":
        files.append(str(release / "pb_bank" / "abstract" / f"pb_bank_{role}.lib"))
        files.append(str(REPOSITORY / "views" / "pvt_sensor" / f"pvt_sensor_{role}.lib"))
    files += [str(nldm / "fakeram_256x128.lib"), str(nldm / "fakeram_256x64.lib")]
    return files


def lefs(release, level):
    folder = PLATFORM / "lef"
    files = [folder / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                        "fakeram_256x128.lef", "fakeram_256x64.lef")]
    if level == "pb_top":
        files += [release / "pb_bank" / "abstract" / "pb_bank.lef",
                  REPOSITORY / "views" / "pvt_sensor" / "pvt_sensor.lef"]
    return [str(path) for path in files]


# The flow writes its SPEF with '/' as divider, although the routed DEF is
# flat and the instance names inside kept modules hold a '/'. Read as
# written, 26761 drivers of the top were only partly annotated, so a copy
# with '|' as divider is read instead.
def flow_spef(release, level, folder):
    source = release / level / "results" / "6_final.spef"
    copy = folder / "flow.spef"
    if not source.is_file():
        raise SystemExit(f"hold_margin: FAIL missing file {source}")
    if copy.exists() and copy.stat().st_mtime >= source.stat().st_mtime:
        return copy
    with open(source) as reader, open(copy.with_suffix(".part"), "w") as writer:
        for line in reader:
            if line.split() == ["*DIVIDER", "/"]:
                line = "*DIVIDER |\n"
            writer.write(line)
            if line.startswith("*D_NET"):
                writer.writelines(reader)
    copy.with_suffix(".part").rename(copy)
    return copy


def environment(release, level, run, mode, out, flow_copy):
    layout, parasitics, corner, side = RUNS[run]
    results = release / level / "results"
    settings = {
        "MARGIN_LIBS": " ".join(libraries(release, level, corner)),
        "MARGIN_LEFS": " ".join(lefs(release, level)),
        "MARGIN_DEF": str(results / ("6_final.def" if layout == "routed" else "5_1_grt.def")),
        "MARGIN_SDC": str(REPOSITORY / "flow" / level / f"{level}_{mode}.sdc"),
        "MARGIN_SIDE": side,
        "MARGIN_OUT": str(out),
    }
    if parasitics == "signoff":
        settings["MARGIN_SPEF"] = str(release / "signoff" / level / "parasitics" / f"{corner}.spef")
    elif parasitics == "flow":
        settings["MARGIN_SPEF"] = str(flow_copy)
    else:
        settings["MARGIN_RC"] = str(PLATFORM / "setRC.tcl")
    return settings


def launch(run, mode, settings, folder, reuse):
    out = Path(settings["MARGIN_OUT"])
    if reuse and out.exists():
        return run, mode, out, None
    log = folder / f"{run}_{mode}.log"
    command = ["openroad", "-threads", "4", "-exit", "-no_init", str(SCRIPT)]
    started = time.monotonic()
    with open(log, "w") as stream:
        code = subprocess.run(command, env={**os.environ, **settings},
                              stdout=stream, stderr=subprocess.STDOUT, cwd=folder).returncode
    seconds = time.monotonic() - started
    if code != 0:
        tail = log.read_text().splitlines()[-3:]
        raise RuntimeError(f"{run} {mode} exited with {code}: " + " | ".join(tail))
    return run, mode, out, seconds


def read_table(path):
    header, slacks = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# ") and len(fields) == 2:
                header[fields[0][2:]] = fields[1]
            elif fields[0] == "endpoint":
                continue
            elif len(fields) == 4:
                slacks[fields[0]] = float(fields[1])
            else:
                raise SystemExit(f"hold_margin: FAIL {path}:{number} is not a slack line")
    if not slacks or "unannotated" not in header:
        raise SystemExit(f"hold_margin: FAIL {path} is incomplete")
    return header, slacks


def worst_of_modes(tables):
    merged = {}
    for mode, slacks in tables.items():
        for endpoint, slack in slacks.items():
            if endpoint not in merged or slack < merged[endpoint][0]:
                merged[endpoint] = (slack, mode)
    return merged


# Sign-off's own endpoint slacks, kept in ns in its tables, which the runs on its SPEF must repeat.
def signoff_slacks(release, level, corner, side):
    merged = {}
    for mode in MODES:
        path = release / "signoff" / level / "timing" / mode / corner / "sta.tsv"
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == side:
                    slack = float(fields[4]) * 1000
                    merged[fields[5]] = min(slack, merged.get(fields[5], slack))
    if not merged:
        raise SystemExit(f"hold_margin: FAIL no {side} slacks in sign-off's {corner} tables of {level}")
    return merged


def percentile(ordered, share):
    place = (len(ordered) - 1) * share / 100
    low = int(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def compare(reference, view):
    rows = []
    for endpoint in reference.keys() & view.keys():
        base, base_mode = reference[endpoint]
        other, other_mode = view[endpoint]
        rows.append((endpoint, base, base_mode, other, other_mode, other - base))
    rows.sort(key=lambda row: (-row[5], row[0]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("pb_bank", "pb_top"))
    parser.add_argument("--release", type=Path, default=Path("build"))
    parser.add_argument("--work", type=Path, default=Path("build/hold_margin"))
    parser.add_argument("--jobs", type=int, default=3, help="timing runs side by side, 4 threads each")
    parser.add_argument("--reuse", action="store_true", help="keep run tables already in the work folder")
    arguments = parser.parse_args()
    release = arguments.release.resolve()
    folder = (arguments.work / arguments.level).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Timing runs
    started = time.monotonic()
    flow_copy = flow_spef(release, arguments.level, folder)
    tables, headers, seconds = {}, {}, {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = []
        for run in RUNS:
            for mode in MODES:
                settings = environment(release, arguments.level, run, mode, folder / f"{run}_{mode}.tsv",
                                       flow_copy)
                futures.append(pool.submit(launch, run, mode, settings, folder, arguments.reuse))
        for future in concurrent.futures.as_completed(futures):
            try:
                run, mode, out, elapsed = future.result()
            except RuntimeError as error:
                pool.shutdown(cancel_futures=True)
                raise SystemExit(f"hold_margin: FAIL {error}")
            headers[run, mode], slacks = read_table(out)
            tables.setdefault(run, {})[mode] = slacks
            if elapsed is not None:
                seconds[run, mode] = elapsed
                print(f"{run} {mode}: {elapsed:.0f} s", flush=True)
    merged = {run: worst_of_modes(tables[run]) for run in RUNS}

    # Sign-off repeated
    repeated = []
    for run, corner, side in (("signoff_FF", "FF", "min"), ("signoff_SS", "SS", "max")):
        official = signoff_slacks(release, arguments.level, corner, side)
        ours = {endpoint: values[0] for endpoint, values in merged[run].items()}
        if official.keys() != ours.keys():
            raise SystemExit(f"hold_margin: FAIL {run} has {len(ours)} endpoints, sign-off {len(official)}")
        deviation = max(abs(ours[endpoint] - official[endpoint]) for endpoint in ours)
        if deviation > 0.01:
            raise SystemExit(f"hold_margin: FAIL {run} is up to {deviation:.3f} ps off sign-off's own slacks")
        repeated.append((run, len(ours), deviation))

    # Comparison tables
    lines = [f"{arguments.level}, layouts of {release}", ""]
    lines.append("Sign-off's slacks were repeated here for every endpoint:")
    for run, count, deviation in repeated:
        lines.append(f"  {run}: {count} endpoints, at most {deviation:.3f} ps apart")
    lines.append("")
    lines.append("Drivers without parasitics, none of them with loads (func, shift):")
    for run in RUNS:
        counts = [headers[run, mode]["unannotated"] for mode in MODES]
        lines.append(f"  {run:12s} {counts[0]:>6s} {counts[1]:>6s}")
    lines.append("")
    header = f"{'comparison':15s} {'sign-off':>9s} {'view':>8s} {'both':>6s} {'window':>6s} " \
             f"{'p1':>7s} {'p50':>7s} {'p99':>7s} {'min':>7s} {'max':>7s}"
    lines.append(f"View minus sign-off (ps), over the endpoints of both views that are under {WINDOW_PS:.0f} ps"
                 " in sign-off, with the worst slack of each view over all its endpoints")
    lines.append(header)
    details = []
    for name, reference, view, title in COMPARISONS:
        rows = compare(merged[reference], merged[view])
        with open(folder / f"{name}.tsv", "w") as stream:
            stream.write("endpoint\tsignoff_ps\tsignoff_mode\tview_ps\tview_mode\tdifference_ps\twindow\n")
            for endpoint, base, base_mode, other, other_mode, difference in rows:
                inside = int(base < WINDOW_PS)
                stream.write(f"{endpoint}\t{base:.3f}\t{base_mode}\t{other:.3f}\t{other_mode}\t"
                             f"{difference:.3f}\t{inside}\n")
        window = [row for row in rows if row[1] < WINDOW_PS]
        if not window:
            raise SystemExit(f"hold_margin: FAIL {name} has no endpoint under {WINDOW_PS} ps")
        ordered = sorted(row[5] for row in window)
        worst_reference = min(values[0] for values in merged[reference].values())
        worst_view = min(values[0] for values in merged[view].values())
        lines.append(f"{name:15s} {worst_reference:9.1f} {worst_view:8.1f} {len(rows):6d} {len(window):6d} "
                     f"{percentile(ordered, 1):7.1f} {percentile(ordered, 50):7.1f} "
                     f"{percentile(ordered, 99):7.1f} {ordered[0]:7.1f} {ordered[-1]:7.1f}")
        if name.startswith("hold"):
            details.append("")
            details.append(f"Most optimistic endpoints, {title} (ps)")
            details.append(f"  {'sign-off':>8s} {'view':>8s} {'diff':>7s}  endpoint")
            for endpoint, base, _, other, _, difference in window[:SHOWN]:
                details.append(f"  {base:8.1f} {other:8.1f} {difference:7.1f}  {endpoint}")
    lines += details
    lines.append("")
    lines.append(f"{len(seconds)} timing runs took {time.monotonic() - started:.0f} s, "
                 f"{arguments.jobs} side by side")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
