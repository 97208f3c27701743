g04: the layouts of release 1.2 read again for the hand-off
===========================================================

Release 1.2.1 keeps the layouts of release 1.2 and mends what the hand-off
and its notes said about them. g04 is the working checkout's runs for it.
None of them changes a layout.

Inputs
------

The layouts are those of g03 and of the release run s10 (routed DEFs
``e127dad56ebb1efbfc926842eea2d28f`` for the bank and
``dad39627a5050c36cdb974b77e8e3638`` for the top), with g03's sign-off
outputs of all four configurations. The analyses below ran on a copy of
g03's build, so that the working checkout could build both levels again
beside them. That rebuild, with the new stage keys and GDS writer (commits
193f276 and e311745), gave both DEFs, both netlists, the bank's LEF and all
its Liberty views again byte for byte, and both GDS files equal to g03's
once g03's time stamps were cleared by the same script.

Port windows
------------

``make cycle-classes`` timed each level from its DEF and sign-off's SPEF,
setup at SS and hold at FF with the functional SDC, once at 1000 ps
against sign-off's ``pb_bank`` and ``pb_top`` and once at 833 ps against
``pb_bank_1200`` and ``pb_top_1200``. Each run's worst setup slack equals
sign-off's (bank +29.6 and +12.6 ps, top +189.3 and +22.3 ps), which the
script checks. ::

    make LEVEL=pb_bank cycle-classes CYCLE_PERIOD=1000 CYCLE_SIGNOFF=build/signoff/pb_bank \
        CYCLE_DIR=build/pb_bank/reports/cycle_classes_1000
    make LEVEL=pb_bank cycle-classes CYCLE_PERIOD=833 CYCLE_SIGNOFF=build/signoff/pb_bank_1200 \
        CYCLE_DIR=build/pb_bank/reports/cycle_classes_833
    make LEVEL=pb_top cycle-classes CYCLE_PERIOD=1000 CYCLE_THRESHOLDS='0 250' \
        CYCLE_SIGNOFF=build/signoff/pb_top CYCLE_DIR=build/pb_top/reports/cycle_classes_1000
    make LEVEL=pb_top cycle-classes CYCLE_PERIOD=833 CYCLE_SIGNOFF=build/signoff/pb_top_1200 \
        CYCLE_DIR=build/pb_top/reports/cycle_classes_833

The top's run at 1000 ps first failed with the default thresholds of 0 and
170 ps, since no endpoint of the top lies under 170 ps at 1.0 GHz and the
script refuses an empty list; it was run again with 250 ps.

A group's window is its worst setup slack at SS plus its worst hold slack
at FF without hold buffers (the buffers' delay taken off the slack, first
order). It is the room that is left to share between setup and hold by
moving the group's budget or its hold buffers. Hold at FF does not depend on
the period and is the same at both grades. Figures in ps.

Bank, against the bank's budgets of each grade:

============  =========  =====  ===========  ==========  ====  ====================  ============  ===========
Group         Direction  Ports  Setup, 1000  Setup, 833  Hold  Hold without buffers  Window, 1000  Window, 833
============  =========  =====  ===========  ==========  ====  ====================  ============  ===========
``bw_data``   in         512    55.3         38.3        8.7   -5.6                  49.7          32.7
``bw_meta``   in         34     48.1         31.1        8.6   8.6                   56.7          39.7
``bw_valid``  in         1      320.6        153.6       41.8  41.8                  362.4         195.4
``br``        in         14     29.6         12.6        7.7   7.7                   37.3          20.3
``rst_n``     in         1      74.4         57.4        7.6   7.6                   82.0          65.0
``scan``      in         4      64.5         47.5        10.6  -12.5                 52.0          35.0
``scan``      out        4      128.3        78.3        46.0  46.0                  174.3         124.3
``ba``        out        12     146.5        96.5        37.6  37.6                  184.1         134.1
``bd``        out        555    144.8        94.8        33.0  33.0                  177.9         127.9
``bs``        out        10     151.8        101.8       34.7  34.7                  186.5         136.5
============  =========  =====  ===========  ==========  ====  ====================  ============  ===========

Top:

==============  =========  =====  ===========  ==========  ====  ====================  ============  ===========
Group           Direction  Ports  Setup, 1000  Setup, 833  Hold  Hold without buffers  Window, 1000  Window, 833
==============  =========  =====  ===========  ==========  ====  ====================  ============  ===========
``wr0``         in         553    253.2        86.2        12.0  -45.3                 207.9         40.9
``wr0``         out        1      377.3        210.3       84.2  84.2                  461.4         294.4
``wr1``         in         553    238.6        71.6        12.6  -52.1                 186.5         19.5
``wr1``         out        1      341.0        174.0       98.0  98.0                  439.0         272.0
``rq0``         in         33     208.1        41.1        15.1  -19.0                 189.1         22.1
``rq0``         out        1      340.9        173.9       85.0  85.0                  426.0         259.0
``rq1``         in         33     217.6        50.6        15.0  15.0                  232.6         65.6
``rq1``         out        1      338.1        171.2       86.8  86.8                  424.9         257.9
``rd0``         out        553    340.9        173.9       47.3  35.5                  376.4         209.4
``rd1``         out        553    317.1        150.1       51.7  51.7                  368.8         201.8
``hd0``         out        33     296.5        129.5       55.8  55.8                  352.3         185.3
``hd1``         out        33     293.9        126.9       58.9  58.9                  352.7         185.7
``hd_ready``    in         2      189.3        22.3        11.7  -10.0                 179.2         12.3
``reg``         in         42     189.6        22.6        3.9   -43.3                 146.3         -20.7
``reg``         out        33     258.1        91.1        47.3  36.3                  294.4         127.4
``rst_n``       in         1      202.3        35.3        26.9  26.9                  229.3         62.3
``sens_rst_n``  in         1      9,425.8      9,425.8     97.4  97.4                  9,523.2       9,523.2
``scan``        in         41     3,220.1      2,385.1     20.9  -25.2                 3,194.8       2,359.8
``scan``        out        41     3,270.8      2,435.8     63.2  63.2                  3,334.0       2,499.0
==============  =========  =====  ===========  ==========  ====  ====================  ============  ===========

Against release 1.1's table at 833 ps (run record g01), every top input
group but the register port now has a positive window at 833 ps. The
register port's is -20.7 ps: its inputs need 43.3 ps of hold buffers at FF,
which cost setup at SS, and 22.6 ps of setup is left at 1.2 GHz. Its
window cannot be opened by moving the buffers, only by a later budget from
the neighbour or a shorter path. The integration notes give these figures
beside the budgets.

Hold buffers
------------

``make LEVEL=pb_bank hold-breakdown`` and ``make LEVEL=pb_top
hold-breakdown`` sort every hold buffer of the signed-off layouts by the
endpoints whose chosen hold path runs through it (FF, both modes; setup at
SS for the cost). The reports are
``build/pb_*/reports/hold_breakdown/pb_*.rst``.

===========================  ====  =====  ==========  =========
Class                        Bank  Top    Spare bank  Spare top
===========================  ====  =====  ==========  =========
scan links                   51    547    4           540
``scan_in`` ports            4     2      0           0
port inputs, ``wr0_``        -     1,812  -           0
port inputs, ``wr1_``        -     2,368  -           0
other port inputs            115   49     2           0
SRAM inputs                  77    -      1           -
bank pins and behind them    -     5      -           5
output ports                 -     63     -           63
register to register         0     875    -           630
other                        3     -      0           -
total                        250   5,721  7           1,238
===========================  ====  =====  ==========  =========

The bank's port inputs are ``bw_`` (113) and ``br_`` (2), the top's other
port inputs ``reg_`` (31), ``hd0_`` (8), ``rq0_`` (7) and ``hd1_`` (3).

A buffer is spare when every endpoint that it serves would keep the flow's
margin at FF without the whole chain (first order, and the other corners
were not looked at). The top has 1,238 of them: 539 of its 541 buffers on
scan links within one clock gate, 630 of 875 between registers and all 63
on output ports. These links need -7.7 ps (scan), -2.5 ps (registers) and
-34.1 ps (outputs) of hold at the median, so the repair after the clock
tree, which works from placement estimates, padded them, and the routed
repair does not take buffers out. The write ports' inputs keep 4,180 of
the top's buffers, and their need (40.8 and 50.2 ps at the median) comes
from the derates on the unshared clock (27 ps), the spread (11 ps) and the
uncertainty (10 ps). None of this was changed, since the layouts are those
of the release.

Hand-off files
--------------

The hand-off of g03 and the one that the working checkout wrote again with
the changes of 1.2.1 (``make LEVEL=pb_top handoff``) were compared with
``make handoff-sums HANDOFF_OTHER=...``. It failed, as it should, on 18
files: the GDS (time stamps), the nine SDCs (their heads named the commit),
the six SPEFs (sign-off's date line), the manifest and ``check.log``. The
other 29 files (models, LEF, netlists, bank views, kit libraries, scan
files, pins, budgets, sensor views) were equal byte for byte, so they
repeat from one build to the next. The release run's record compares its
hand-off with the working checkout's build of the same commit.

Flat timing of the bank alone
-----------------------------

The column "bank alone" of ``make flat-timing`` read ``pb_bank``'s figure
in every session, so the 833 ps session showed +29.6 ps where
``pb_bank_1200`` signs off +12.6 ps (g03's ``func833-SS.rpt``). After the
fix (commit f33c745) the same session on the same layouts gives +12.6 ps,
and with a copy of ``runs/signoff.csv`` without the ``pb_bank_1200`` rows
it stops before timing with ``no setup_slack_ns of pb_bank_1200``. Its
other figures did not change (+21.8 ps flat at 833 ps).

Model arcs
----------

The 29 arcs pending in 1.2 were traced by reading the model writer's path
and OpenSTA's path of the worst arc of each group side by side, in a copy
of the hand-off (``HANDOFF=build/arc_trace/handoff``).

- ``hd0_ready`` hold fall at SS, model 367.10 ps against 361.31 ps. Both
  timers take the same path to ``u_handle_return.g_queue[0].head_entry[13]``
  with the same clock (463.39 and 463.42 ps) and hold time (7.02 and
  6.96 ps). The data arrives 5.74 ps apart: the AO32x1 ``_44126_`` takes
  19.60 against 24.41 ps, and the INVx4 behind an AO32x2 13.25 against
  14.19 ps (input slew 13.90 against 17.82 ps). The writer's delay report
  names the cause, inputs that switch together, -4.918 ps: it times the
  inputs of a gate that carry one signal as switching together. With that
  off (``tools/handoff.mk``, commit 01d28f5) the path gives 361.31 ps, and
  every hold arc of both ports agrees within -0.05 to +0.16 ps.
- ``scan_out[39]`` late rise at SS, model 1444.65 ps against 1441.44 ps.
  The writer's own path arrives at 1441.95 ps (its repeaters at 90 to
  140 ps slew are up to 0.19 ps a stage slower than OpenSTA's), and the
  writer adds 2.71 ps above that at every point of the table. Over all
  2,434 late clock-to-output arcs at SS it adds 0.18 to 2.71 ps (mean
  0.64 ps), while the early arcs equal the path within 0.01 ps. About a
  dozen settings of the writer's session (derates, uncertainty, loads, port
  delays, exceptions, case settings, the netlist and library source, an SDC
  of the clocks alone) moved it by less than 0.01 ps. The rows stay, with
  reasons that start with ``tool:``.

======  ==============  ===============  =============  =============  ==============  ============
Corner  Within, before  Pending, before  Worst, before  Within, after  Pending, after  Worst, after
======  ==============  ===============  =============  =============  ==============  ============
SS      9,641           19               5.79 ps        9,644          16              3.21 ps
TT      9,652           8                4.28 ps        9,655          5               2.34 ps
FF      9,658           2                5.43 ps        9,660          0               1.40 ps
======  ==============  ===============  =============  =============  ==============  ============

With the old rows and the new models the check fails on two rows at each
corner that hold no arc over the budget, and with the joint inputs turned on
again the FF model fails on ``hd0_ready`` (+2.60 ps) and ``hd1_ready``
(+5.43 ps). A setting that the writer cannot read stops the model rule.

Leakage at each corner
----------------------

``make power-corners`` (commit aeff0eb) ran on the working checkout in
5 minutes. Its TT leakage equals sign-off's figure of each configuration
(bank 1.23223 mW, top 0.234657 mW at 1.0 GHz, 0.235192 mW with the 1.2 GHz
workload). Figures in mW:

=============================  ==================  =================  ================
Leakage                        SS (0.63 V, 100 C)  TT (0.70 V, 25 C)  FF (0.77 V, 0 C)
=============================  ==================  =================  ================
bank, own cells                0.5011              0.07213            0.04463
bank, nine SRAMs               1.160               1.160              1.160
top's own cells                1.550               0.2347             0.1471
block with eight banks         14.84               10.09              9.785
=============================  ==================  =================  ================

The SRAMs' single Liberty view (0.7 V, 25 C) gives the same figure in every
column, and the sensor's views give none. The check failed on another
corner's library list, on a library left out (2,588 cells without Liberty),
on the other grade's workload at a 0.1% tolerance (-0.23%), on a zero
leakage, and on a missing and a garbled session file.

Sensor interface
----------------

``make sensor-timing`` (commit aeff0eb) ran on the working checkout in
11 minutes, eight sessions of one mode, corner and grade each. All 32
figures that sign-off also reports agree to 0.001 ps. Setup at SS and hold
at FF, in ps:

==========================================  =========  =================  =================  ========
Paths                                       Endpoints  Setup, 1.0 GHz     Setup, 1.2 GHz     Hold
==========================================  =========  =================  =================  ========
``u_sensor`` codes to capture registers     20         16,533.7           16,533.7           1,389.1
synchronizers' first stages                 2          841.8              674.8              untimed
held codes into the ``clk`` copy            21         708.6              541.6              untimed
``sens_rst_n``                              47         9,425.8            9,425.8            97.4
==========================================  =========  =================  =================  ========

The crossings into ``clk`` have a ``set_max_delay`` of one ``clk`` period
(1,000 ps in shift) and a false path for hold. In shift the 1.2 GHz rows
equal the 1.0 GHz ones. The check failed on a missing SPEF, on an SDC copy
whose crossing was cut for setup (``2 of 2 endpoints unconstrained``), on
an SDC line naming a port that does not exist, on a group with no register,
and on an unparsed and an edited session line.

Not run
-------

- TT was not timed for the sensor interface, nor the second synchronizer
  stages.
- The clock-tree arcs' ranges of the models and the insertion delay ranges
  were not read again on these layouts.
- The spare hold buffers were counted, not removed, and no other corner
  than FF was looked at for them.
- The bank's views, which the same layout tool writes with its default for
  inputs that switch together, were not compared with OpenSTA arc by arc.
