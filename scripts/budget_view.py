#!/usr/bin/env python3
"""Bank timing view whose input checks are the port budgets.

The top's layout flow reads this copy of a bank's view, so that it delivers
every bank input inside the budget of the specification (section Bank port
budgets) in every placement, wherever the bank's own wire would allow more.
Each setup and hold table of an input against clk becomes one value:

  setup = (period - share) - insertion - setup uncertainty
  hold  = insertion + held - hold uncertainty

where insertion is the bank's mean clock arrival at its registers at the
view's corner, share the top's part of the cycle and held the time an
input must stay after the mean arrival. The uncertainties come off, since
the top's constraints add them again at the check.
"""

import argparse
import re
import sys

# The top's flow times the faster grade, clk at 833 ps.
PERIOD = 833.0
SHARES = {"bw_valid": 400.0}
DEFAULT_SHARE = 650.0
HELD = 30.0
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 10.0


def fail(message):
    print(f"budget_view: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("latency")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        insertion = float(open(args.latency).read().strip())
    except (OSError, ValueError) as error:
        fail(f"no insertion delay in {args.latency}: {error}")
    try:
        lines = open(args.view).read().splitlines()
    except OSError as error:
        fail(str(error))

    pin = None
    direction = None
    related = None
    kind = None
    in_values = False
    value = None
    changed = {"setup_rising": 0, "hold_rising": 0}
    pins = set()
    out = []
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin, direction, related, kind = match.group(1), None, None, None
        elif stripped.startswith("direction"):
            direction = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("timing()") or stripped.startswith("timing ()"):
            related, kind = None, None
        elif stripped.startswith("related_pin"):
            related = stripped.split(":")[1].strip(' ;"')
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")

        if stripped.startswith("values(") or stripped.startswith("values ("):
            if direction == "input" and related == "clk" and kind in changed and pin != "clk":
                if kind == "setup_rising":
                    share = SHARES.get(pin, DEFAULT_SHARE)
                    value = PERIOD - share - insertion - SETUP_UNCERTAINTY
                else:
                    value = insertion + HELD - HOLD_UNCERTAINTY
                in_values = True
                changed[kind] += 1
                pins.add(pin)
        if in_values:
            line = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda m: f"{value:.2f}", line)
            if stripped.endswith(");"):
                in_values = False
        out.append(line)

    if in_values:
        fail(f"{args.view} ends inside a table")
    if not changed["setup_rising"] or not changed["hold_rising"]:
        fail(f"no input setup or hold table against clk in {args.view}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"budget_view: {len(pins)} inputs, {changed['setup_rising']} setup and "
          f"{changed['hold_rising']} hold tables, insertion {insertion:.1f} ps")


if __name__ == "__main__":
    main()
