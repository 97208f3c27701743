#!/usr/bin/env python3
"""Contents of the hand-off folder with sizes and MD5 sums, and the cells that the top GDS leaves empty."""

import hashlib
import os
import sys

import klayout.db as db

SOURCES = {
    "gds/pb_top.gds": "routed top with every bank's GDS merged (build/pb_top/results/6_final.gds)",
    "lef/pb_top.lef": "abstract of the routed top; supply pins kept on M8 and M9 only",
    "lib/pb_top_slow.lib": "timing model at SS, written from sign-off's SS parasitics",
    "lib/pb_top_typ.lib": "timing model at TT, written from sign-off's TT parasitics",
    "lib/pb_top_fast.lib": "timing model at FF, written from sign-off's FF parasitics",
    "lib/pb_bank_slow.lib": "bank view at SS, as the top's sign-off read it",
    "lib/pb_bank_typ.lib": "bank view at TT, as the top's sign-off read it",
    "lib/pb_bank_fast.lib": "bank view at FF, as the top's sign-off read it",
    "netlist/pb_top.v": "routed netlist of the top, with scan",
    "netlist/pb_bank.v": "routed netlist of the bank, with scan",
    "budgets.rst": "port budgets of both modes, clock insertion delays and bank budgets",
    "budgets_1200.rst": "the same at the 1.2 GHz grade, clk at 833 ps",
    "pins.csv": "every pin with side, layer, centre and index in the neighbour's order",
    "scan/pb_top.stil": "scan chains in STIL: ends, clock, length and cells in shift order with inversions",
    "scan/pb_top_chains.csv": "every scan flop by chain and position, with its polarity from scan_in",
    "scan/protocol.rst": "shift protocol of the chains",
}


def empty_cells(path):
    layout = db.Layout()
    layout.read(path)
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and cell.child_instances() == 0:
            empty.append(cell.name)
    return sorted(empty)


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: manifest.py HANDOFF_DIR TOP_GDS SOURCE")
    folder, gds, source = sys.argv[1:]
    empty = empty_cells(gds)
    if not empty:
        sys.exit("manifest: no empty cell found, which the SRAM abstracts should give")
    lines = ["pb_top hand-off", "===============", "",
             f"Written by make handoff from {source}. No file holds a date, host name,",
             "absolute path or run time, so a build of the same commit gives the same",
             "sums. The hand-off check writes check.log after this list.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - File", "     - Bytes", "     - MD5", "     - Contents"]
    for root, _, files in sorted(os.walk(folder)):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "manifest.rst":
                continue
            if relative.startswith("spef/"):
                contents = ("sign-off's extraction (OpenROAD with the platform's RC rules) with its date line"
                            " left empty; the kit has one set of rules, so the three corners hold the same"
                            " parasitics")
            elif relative.startswith("sdc/"):
                contents = ("stand-alone constraints of one mode at one corner, written on the routed"
                            " top; the port budgets refer to a register clock pin named at the head")
            elif relative.startswith("sensor/"):
                contents = "sensor view, written from the analog sheet"
            elif relative.startswith("lib/kit/"):
                contents = "the kit's sequential library as sign-off reads it, without the clock gates' conditions"
            else:
                contents = SOURCES.get(relative, "")
            lines += [f"   * - ``{relative}``", f"     - {os.path.getsize(path)}", f"     - {md5(path)}",
                      f"     - {contents}"]
    lines += ["", "Cells without layout in the GDS: " + ", ".join(f"``{c}``" for c in empty) + ".",
              "They are the kit's SRAM abstracts and the sensor's black box, so the chip's",
              "GDS merge must take their layouts from their owners. Sign-off's LVS traced",
              "the GDS's metal and vias to these cells' LEF pins, so connectivity up to",
              "their pins holds, and nothing inside them was checked.", ""]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
