s06: the release run of make signoff
====================================

Release 1.0 comes from this run. ``make signoff`` was run on a fresh clone of
commit 1120992 with an empty ``HOME``. It built both levels from RTL to GDS
and views, ran the sign-off command on each, ran every check of the project
and then ``make handoff``, which wrote the hand-off views and checked them
against the routed layout. It took 54 minutes, running beside other work. The sign-off command was
version 1.6d. The clone has no locked copy beside it, so ``lock`` reads N/A
there. Run in the working checkout, ``lock`` passed on both levels.

::

    SIGNOFF PASS pb_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  goals        die_area_um2 2.5559e+05 (at most 2.56e+05)

Both routed DEFs are byte for byte those of s05, so every figure of the
layouts equals s05's (run record s05 gives them all, with the cell counts).

.. list-table::
   :header-rows: 1

   * - Figure
     - pb_bank
     - pb_top
   * - setup WNS, TNS
     - +15.0 ps, 0
     - +20.0 ps, 0
   * - hold WNS at FF
     - +19.7 ps
     - +19.3 ps
   * - DRC, LVS opens and shorts
     - 0, 0, 0
     - 0, 0, 0
   * - static drop
     - 0.38%
     - 1.23% ``VDD``, 1.03% ``VSS``, 0.08% ``VDD_SENSOR``
   * - power at the workload
     - 67.2 mW
     - 599.7 mW
   * - die
     - 80 x 260 um
     - 706.968 x 361.53 um, 255,590 um2 (goal at most 256,000)

Project checks
--------------

All passed in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - clean on both levels
   * - ``check-targets``
     - 51.7% flat, SLVT 0, widest channel 2.08 um; keep-out: no cell, and
       of 71,794 routed signal nets none crosses it but the sensor's own
   * - ``cell-kinds``
     - 21,405 routed logic cells a bank, 65,937 at the top (237,177 flat)
   * - ``scan-shift``
     - ``SCAN PASS``, 4 chains in the bank and 41 at the top
   * - ``scan-paths``
     - clean
   * - ``flat-timing``
     - func SS setup +19.1 ps, FF hold +17.8 ps, budgets held in all eight
       placements
   * - ``reset-check``
     - ``RESET CHECK PASS``

Sensor interface
----------------

Sign-off times the sensor's own Liberty views at SS, TT and FF in both modes.
Its report gives each endpoint's worst path only, and at the capture registers
of the codes that is the path from ``sens_rst_n`` (+9.48 ns of setup at SS,
+9.71 ns at FF) and, for hold, a scan path (+69.4 ps at SS, +23.9 ps at FF).
The code paths themselves were read with OpenSTA on the same netlist, views,
constraints and sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +16.48 ns (``volt_code[7]``)
     - +1.42 ns (``volt_code[9]``)
   * - ``shift``
     - +16.48 ns
     - +1.42 ns

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` (GDS, abstract LEF, the timing
models at SS, TT and FF, both netlists, sign-off's SPEF of both levels at
three corners, the SDC of each mode, ``budgets.rst``, the sensor's views,
``pins.csv`` and ``manifest.rst``) and its check passed::

    PASS  LEF signal pins against the routed DEF: 2512 and 2512
    PASS  LEF pin layers and rectangles equal the routed DEF's: 0 differ
    PASS  supply pins ['VDD', 'VDD_SENSOR', 'VSS'] only on M8/M9
    PASS  south pins west to east in the neighbour's order: 2350 pins
    PASS  pin order table: 2512 pins, 0 south pins with a wrong index
    check-handoff arcs: PASS (0 failed)

The slow model's arcs at 18 ports of every interface lie within -12.6 to
+17.9 ps of the routed top's own timing (tolerance 20 ps). The models come
from the layout flow's extraction and the check times the top with
sign-off's, whose clock tree reads about 15 ps slower. ``budgets.rst`` gives
the mean ``clk`` insertion delay at the registers as 565.2 ps at SS and
338.3 ps at FF, which the chip's tree must allow for.

The check was seen to fail on bad inputs while it was written: a LEF with
``wr0_data[0]`` moved by one track, a pin table with two indices swapped, a
DEF with ``wr0_data[0]`` moved east, a model with one clock-to-output entry
raised to 950 ps (``difference +58.1``), and a timing file with a line cut
short.

The hand-off's SDCs are the project's own, which take the mean clock arrival
from the sign-off command's SDC helper, so they do not stand alone. The
integration notes say how a chip flow refers the budgets instead.

What was not run
----------------

CI was run on commit a7f4020, which adds the answers to the top's
surviving mutants to this commit and changes no input of the layout.
