s10: the release run of release 1.2
===================================

Release 1.2 comes from s10. ``make signoff`` was run on a fresh clone of
commit e9ed613, placed beside the locked copy so that ``lock`` is compared
(the testbench included), with an empty ``HOME`` and an environment of
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` only. It built both
levels from RTL to GDS and views, ran the sign-off command on each level at
both grades with ``--release`` (``pb_bank``, ``pb_bank_1200``, ``pb_top``,
``pb_top_1200``), ran every check of the project and then ``make
handoff``, which wrote the hand-off views of both grades and checked them
from the hand-off's own files. It took 112 minutes and ended with exit
status 0. The sign-off command was version 1.6d. The clone's
``runs/signoff.csv`` (from g03, ``make record``) was left unchanged.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pb_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - MD5, s10
     - MD5, g03 (working checkout)
   * - ``pb_bank``
     - e127dad56ebb1efbfc926842eea2d28f
     - e127dad56ebb1efbfc926842eea2d28f
   * - ``pb_top``
     - dad39627a5050c36cdb974b77e8e3638
     - dad39627a5050c36cdb974b77e8e3638

One commit now gives one routed DEF of each level, in the working checkout,
where the top was built by ``make LEVEL=pb_top``, and in a clean clone
under ``make signoff``. The cause of the difference seen in release 1.1
(run record h01, h8 against s08 and s09) was found in an earlier attempt at
this run, s10a, on commit 7d00c3b: its top reached global routing equal to
g03's byte for byte, and then its routed repair timed against a different
SDC. ``make signoff`` builds the top from the bank's make, which exported
the bank's settings to it, among them ``ROUTED_PORT_MARGIN``, a setting
that only the bank gives; the routed repair then read the top's flow SDC
again, at a port margin of 0, and began from setup +19.8 and hold -7.4 ps
against +26.9 and -3.9 ps, and its first hold round added 1,585 buffers
against 1,321 (top DEF 72fc742edfa0170f9da343d492405083). The stage
keys hold files, not the environment, so a build made by ``make
LEVEL=pb_top`` and one made under ``make signoff`` could differ with the
same keys. The same setting and the same path stood in release 1.1: h8's
top was built alone, s08's and s09's under ``make signoff``. Commit
e9ed613 makes each level's make drop, from its environment, every setting
that only the other level exports; a make for the top that was given the
bank's ``ROUTED_PORT_MARGIN``, ``BUDGET_VIEWS``, ``SRAM_CORRIDOR``,
``PIN_LAYERS`` and ``CHECK_MAX_UTILIZATION`` passed none of them to its
commands, and a make for the bank that was given the top's
``TARGET_SENSOR_HALO`` passed none either. s10a was stopped during the
top's sign-off, once the cause was read (every check that had ended had
passed).

Results
-------

Sign-off's figures of s10 equal g03's in all of its 95 fields of each bank
configuration and 104 of each top configuration (``report.json``), but for
the simulation's run time.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pb_bank``
     - ``pb_bank_1200``
     - ``pb_top``
     - ``pb_top_1200``
   * - setup WNS at SS (ps)
     - +29.6
     - +12.6
     - +189.3
     - +22.3
   * - hold WNS at FF (ps)
     - +5.5
     - +5.5
     - +3.9
     - +3.9
   * - power at TT with the workload (mW)
     - 67.29
     - 80.43
     - 603.35
     - 720.97
   * - leakage of the level's own cells (mW)
     - 1.23
     - 1.23
     - 0.23
     - 0.24
   * - static drop, worst rail
     - 0.26%
     - 0.31%
     - 1.00% (``VDD``)
     - 1.19% (``VDD``)
   * - mean ``clk`` latency at SS (ps)
     - 226.6
     - 226.6
     - 442.9
     - 442.9
   * - cell area (um2)
     - 3,012.7
     - 3,012.7
     - 7,578.5
     - 7,578.5

Project checks, all passing (``make signoff-checks``):

- ``check-floorplan`` of both levels: utilization at global placement 72.7%
  in the bank and 68.6% at the top; 4 chains a bank (889 and 890 flops) and
  9 of the top's own (978 and 979 on ``clk``, 47 on ``sens_clk``).
- ``check-targets``: the bank 18,199 logic cells, 4,701 SLVT (25.8%); the
  top 58,544, 16,180 SLVT (27.6%, now checked against the 28% limit beside
  the flat share); flat 204,136, 53,788 SLVT (26.3%); utilization 50.9%
  flat; widest channel 2.08 um; 64,400 routed signal nets read and none
  across the keep-out but the sensor's own.
- ``cell-kinds``: hold buffers 250 a bank and 5,721 at the top; flops at
  the top 7,875.
- ``scan-shift``: 4 chains a bank (3,559 flops) and 41 at the top with the
  banks (36,347 flops), each shifted at its traced length, at most 979
  flops a chain.
- ``scan-paths`` and ``reset-check`` (121 cycles checked from the 16th
  cycle of ``rst_n``).
- ``flat-timing``: setup +188.8 ps at SS at 1.0 GHz and +21.8 ps at 833 ps,
  hold +5.1 ps at FF; at least 82.6 ps of the bank input budget left at SS
  at 1.0 GHz and 32.6 ps at 833 ps, and 17.6 ps of the input hold budget at
  FF, in every placement.

Hand-off checks, all passing from ``build/handoff/`` alone:

::

    check-handoff: PASS (0 failed)
    check-handoff sdc: PASS (0 failed)
    check-handoff sdc: PASS (0 failed)
    check-handoff arcs SS: PASS (0 failed, 19 pending, largest difference 5.79 ps)
    check-handoff arcs TT: PASS (0 failed, 8 pending, largest difference 4.28 ps)
    check-handoff arcs FF: PASS (0 failed, 2 pending, largest difference 5.43 ps)
    check-handoff scan: PASS

The two SDC checks are the two grades'. The 29 pending arcs are the
pessimistic ones that ``signoff/pending`` lists (integration notes, section
What the models rest on).

Checks seen to fail on a bad input
----------------------------------

- ``check-targets`` on the routed top of g03, with a limit of 27% given on
  make's command line: ``FAIL: SLVT share level 0.2764 is over 0.27``, exit
  status 1 (commit 7d00c3b).
- The level settings: a make for the top started with the bank's five
  settings in its environment passed them all to its commands before commit
  e9ed613, and none after it; s10a shows what the routed top became with
  one of them.

Not run
-------

- ``make hold-margin`` was run on g03's layouts at 833 ps (run record g02)
  and not again here; its figures hold for s10, whose layouts are the same
  byte for byte.
- ``make cycle-classes`` and the port windows of run record g01 were not
  made again on the final layouts, nor ``make hold-breakdown``.
- ``flat-timing``'s column of the bank alone reads the 1.0 GHz
  configuration's figure from ``runs/signoff.csv`` in every row: its
  ``func833`` row shows +29.6 ps, where ``pb_bank_1200`` gives +12.6 ps.
  The column is for reading only and decides no verdict; it was noticed in
  this run and left as it is.
