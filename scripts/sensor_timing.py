"""Table of the sensor interface sessions, checked against sign-off's slacks."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GROUPS = ("code", "sync", "reset", "held")
GROUP_TITLES = {
    "code": "sensor codes to capture",
    "sync": "synchronizer first stages",
    "reset": "``sens_rst_n``",
    "held": "held codes to the ``clk`` copy",
}
SIDES = {"setup": "max", "hold": "min"}


class Failure(Exception):
    pass


def read_session(path):
    """Records of one session file, every line accounted for."""
    if not path.is_file():
        raise Failure(f"missing session file {path}")
    session = {"groups": {}, "notes": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            raise Failure(f"{where}: line after the end record")
        kind = fields[0]
        if kind == "session" and len(fields) == 5:
            session["mode"], session["corner"], session["grade"] = fields[1:4]
            session["period"] = float(fields[4])
        elif kind == "group" and len(fields) == 10:
            group, side, constraint = fields[1:4]
            if group not in GROUPS or side not in SIDES:
                raise Failure(f"{where}: unknown group or side: {line}")
            ends, timed, untimed = (int(value) for value in fields[4:7])
            slack = None if fields[7] == "-" else float(fields[7])
            session["groups"][group, side] = {
                "constraint": constraint, "ends": ends, "timed": timed, "untimed": untimed,
                "slack": slack, "start": fields[8], "end": fields[9],
            }
        elif kind == "note" and len(fields) == 3:
            session["notes"][fields[1]] = int(fields[2])
        elif kind == "end" and len(fields) == 2:
            session["seconds"] = int(fields[1])
            ended = True
        else:
            raise Failure(f"{where}: unparsed line: {line}")
    if not ended:
        raise Failure(f"{path}: no end record, the session did not finish")
    missing = [f"{g} {s}" for g in GROUPS for s in SIDES if (g, s) not in session["groups"]]
    if missing:
        raise Failure(f"{path}: no record of {', '.join(missing)}")
    return session


def read_signoff(path):
    """Sign-off's worst slack of each endpoint: {(side, end, start): ps}."""
    if not path.is_file():
        raise Failure(f"missing sign-off report {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Failure(f"{path}:{number}: unparsed slack line: {line}")
        slacks[fields[1], fields[5], fields[6]] = float(fields[4]) * 1000.0
    if not slacks:
        raise Failure(f"{path}: no slack lines")
    return slacks


def constraint_text(record):
    kind = record["constraint"]
    if kind == "clocks":
        return "clocks"
    if kind == "false_path":
        return "false path"
    if kind.startswith("max_delay:"):
        return f"max delay {float(kind.split(':')[1]):.0f} ps"
    raise Failure(f"unknown constraint {kind}")


def slack_text(record):
    return "untimed" if record["slack"] is None else f"{record['slack']:+.1f}"


def path_text(record):
    if record["slack"] is None:
        return "none (false path)"
    return f"``{record['start']}`` to ``{record['end']}``"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--grades", required=True, help="grade=sign-off folder, e.g. 1000=build/signoff/pb_top")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    grades = dict(item.split("=", 1) for item in args.grades.split())
    sessions = {}
    for grade in grades:
        for mode in MODES:
            for corner in CORNERS:
                session = read_session(args.runs / f"{mode}-{corner}-{grade}.tsv")
                if (session["mode"], session["corner"], session["grade"]) != (mode, corner, grade):
                    raise Failure(f"{mode}-{corner}-{grade}.tsv holds {session['mode']} {session['corner']} {session['grade']}")
                sessions[grade, mode, corner] = session

    # Every figure that sign-off reports for the same start and end
    compared = []
    for (grade, mode, corner), session in sessions.items():
        slacks = read_signoff(Path(grades[grade]) / "timing" / mode / corner / "sta.tsv")
        for (group, side), record in session["groups"].items():
            if record["slack"] is None:
                continue
            key = (SIDES[side], record["end"], record["start"])
            if key in slacks:
                difference = record["slack"] - slacks[key]
                compared.append((grade, mode, corner, group, side, record, slacks[key], difference))
    if not compared:
        raise Failure("sign-off reports none of the worst paths, so nothing was compared")
    disagree = [c for c in compared if abs(c[7]) > args.tolerance]

    reset_into_clk = max(session["notes"].get("reset_into_clk", 0) for session in sessions.values())
    if reset_into_clk:
        reset_text = (f"It reaches {reset_into_clk} ``clk`` registers directly, which the table counts"
                      "\n  with the rest;")
    else:
        reset_text = ("It clears ``sens_clk``\n  registers only, synchronously. No register "
                      "synchronizes it on the top. Its input\n  delay (10 ns against ``sens_clk``) "
                      "times it as a ``sens_clk`` input, and the alive bit\n  carries its effect into ``clk``;")
    lines = [
        "Sensor interface timing",
        "=======================",
        "",
        "The sensor (``u_sensor``) gives its codes 3,000 ps after the ``sens_clk`` edge at SS",
        "and 1,400 ps at FF, and the ``sens_clk`` side of ``u_sensor_if`` captures them on the",
        "next edge, 20 ns later. Every 16 cycles it copies them into the held registers and",
        "toggles a flag. The flag and the alive bit cross into ``clk`` through ``pb_sync``, and",
        "the ``clk`` copy loads the held codes on a flag edge.",
        "",
        "We timed the released top (routed DEF, sign-off's parasitics, the kit's libraries",
        "with the sequential ones as sign-off reads them, the bank's abstract views and the",
        "sensor's views) with the top's own SDC, in one session per mode, corner and grade.",
        "Setup is given at SS and hold at FF, in ps.",
        "",
        "The groups are found by walking the netlist, not by asking the timer, so an",
        "endpoint that the timer leaves out counts as untimed and fails the check:",
        "",
        "- sensor codes to capture: the register inputs that the sensor's code pins reach;",
        "- synchronizer first stages: the ``clk`` registers that the flag and alive",
        "  registers reach;",
        "- ``sens_rst_n``: the register inputs that the port reaches. " + reset_text,
        "- held codes to the ``clk`` copy: every other ``clk`` register that a ``sens_clk``",
        "  register reaches. It shares the synchronizers' constraint and holds sign-off's",
        "  worst crossing path, so it is listed too.",
        "",
        "The crossings have no clock groups. Their setup is a ``set_max_delay`` with",
        "``-ignore_clock_latency`` from ``sens_clk`` to ``clk``, one ``clk`` period in func",
        "(1000 or 833 ps) and 1000 ps in shift, and their hold is a ``set_false_path -hold``,",
        "so they have no hold figure. The shift SDC does not depend on the grade, so both",
        "grades give the same shift figures.",
        "",
        "Slack",
        "-----",
        "",
    ]
    rows = []
    for grade in grades:
        for mode in MODES:
            for group in GROUPS:
                setup = sessions[grade, mode, "SS"]["groups"][group, "setup"]
                hold = sessions[grade, mode, "FF"]["groups"][group, "hold"]
                rows.append([
                    f"{grade} ps", mode, GROUP_TITLES[group], str(setup["ends"]),
                    f"{slack_text(setup)} ({constraint_text(setup)})",
                    f"{slack_text(hold)} ({constraint_text(hold)})",
                ])
    lines += list_table(["Grade", "Mode", "Group", "Endpoints", "Setup at SS", "Hold at FF"], rows)
    lines += ["", "Worst paths", "-----------", ""]
    rows = []
    for grade in grades:
        for mode in MODES:
            for group in GROUPS:
                setup = sessions[grade, mode, "SS"]["groups"][group, "setup"]
                hold = sessions[grade, mode, "FF"]["groups"][group, "hold"]
                rows.append([f"{grade} ps", mode, GROUP_TITLES[group], path_text(setup), path_text(hold)])
    lines += list_table(["Grade", "Mode", "Group", "Setup at SS", "Hold at FF"], rows)

    lines += ["", "Against sign-off", "----------------", "",
              "Sign-off's report keeps the worst path of each endpoint. Where that path has the same",
              "start as a worst path here, the two slacks were compared, and agreement means within",
              f"{args.tolerance} ps. At the capture registers the worst path comes from ``sens_rst_n``,",
              "so the code figures have no counterpart in sign-off's report.", ""]
    rows = []
    for grade, mode, corner, group, side, record, signoff, difference in sorted(compared, key=lambda c: c[:5]):
        rows.append([f"{grade} ps {mode} {corner}", f"{GROUP_TITLES[group]}, {side}", f"``{record['end']}``",
                     f"{record['slack']:+.3f}", f"{signoff:+.3f}",
                     "agrees" if abs(difference) <= args.tolerance else f"differs by {difference:+.3f}"])
    lines += list_table(["Session", "Group", "Endpoint", "Here", "Sign-off", "Result"], rows)

    lines += ["", "Sessions", "--------", ""]
    rows = []
    for (grade, mode, corner), session in sessions.items():
        rows.append([f"{mode} {corner} {grade} ps", f"{session['period']:.0f} ps", f"{session['seconds']} s",
                     str(session["notes"].get("reset_into_clk", "-"))])
    lines += list_table(["Session", "``clk`` period", "Run time", "``clk`` registers that ``sens_rst_n`` reaches"], rows)
    args.output.write_text("\n".join(lines) + "\n")

    if disagree:
        for grade, mode, corner, group, side, record, signoff, difference in disagree:
            print(f"sensor_timing: {grade} {mode} {corner} {group} {side} {record['end']}: "
                  f"{record['slack']:.3f} ps here, {signoff:.3f} ps in sign-off", file=sys.stderr)
        raise Failure(f"figures that differ from sign-off's: {len(disagree)}")
    print(f"sensor_timing: {len(sessions)} sessions, {len(compared)} figures agree with sign-off, table in {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, ValueError, OSError) as error:
        print(f"sensor_timing: {error}", file=sys.stderr)
        sys.exit(1)
