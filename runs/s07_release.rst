s07: the release run of release 1.0.1
=====================================

Release 1.0.1 comes from this run. ``make signoff`` was run on a fresh clone
of commit d46281b, placed beside the locked copy so that ``lock`` is
compared, with an empty ``HOME``. It built both levels from RTL to GDS and
views, ran the sign-off command on each with ``--release``, ran every check
of the project and then ``make handoff``, which wrote the hand-off views and
checked them from the hand-off's own files. It took 60 minutes, with the CI
run of the same commit beside it for 17 of them. The sign-off command was
version 1.6d. The clone's ``runs/signoff.csv`` was left unchanged.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` held the figures of both levels within 2% of the committed
``runs/signoff.csv``. The release bars found nothing that the plain runs had
not. A run of the working checkout with ``--release`` on the same layouts,
made while the hand-off work was written, gave the same verdicts.

Both routed DEFs are byte for byte those of release 1.0 (s05 and s06), so
every figure of the layouts equals s06's:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of ``6_final.def``
     - Setup WNS at SS
     - Hold WNS at FF
     - Power
   * - ``pb_top``
     - ``f23a814f471e7ac29df83ca3386ba646``
     - +20.0 ps
     - +19.3 ps
     - 599.7 mW
   * - ``pb_bank``
     - ``ade35c373be8942b0663a9d12ee89e85``
     - +15.0 ps
     - +19.7 ps
     - 67.2 mW

Project checks
--------------

All passed in the same run, with s06's figures: ``check-floorplan`` clean on
both levels, ``check-targets`` 51.7% flat with SLVT 0 and channels of
2.08 um, the keep-out crossed by none of 71,794 routed signal nets but the
sensor's own, ``cell-kinds`` 21,405 and 65,937 routed logic cells (237,177
flat), ``scan-shift`` ``SCAN PASS`` with 4 and 41 chains, ``scan-paths``
clean, ``flat-timing`` +19.1 ps setup at SS and +17.8 ps hold at FF with the
budgets held in all eight placements, and ``RESET CHECK PASS``.

Hand-off
--------

``make check-handoff`` read only the hand-off's files and passed
(``build/handoff/check.log``, 19,662 items passed and 12 pending):

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - LEF and pins
     - 2,512 pins on their layers and rectangles, 2,350 south pins in the
       neighbours' order, supply pins on M8 and M9 only
   * - SDCs
     - each of the six files (two modes, three corners), timed in OpenSTA
       with the hand-off's netlist, SPEF and Liberty, gives sign-off's worst
       setup and hold slack within 0.01 ps (tolerance 0.5 ps), for example
       func SS setup +20.04 ps against +20.05 ps and func FF hold +19.25 ps
   * - models
     - 19,320 arcs at 2,413 ports, SS and FF: 19,308 within 2 ps, 12 over
       it and pending (largest +5.31 ps, ``hd1_ready`` hold at SS), every
       clock-tree arc within 0.2 ps
   * - scan
     - 41 chains and 35,323 flops of the STIL file and the table agree with
       the chains traced for the shift simulation and with the forward trace

The largest differences by kind of arc:

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS (ps)
     - FF (ps)
   * - setup
     - -0.28 to +0.94
     - -0.09 to +0.48
   * - hold
     - -0.86 to +5.31
     - -0.41 to +2.50
   * - clock to output, early
     - -0.13 to +0.94
     - -0.03 to +0.33
   * - clock to output, late
     - +0.28 to +4.06
     - +0.25 to +1.78
   * - clock tree
     - -0.00 to +0.18
     - +0.01 to +0.07

Each part of the check was seen to fail on a damaged copy of the hand-off,
made from the working checkout's hand-off of the same layouts:

::

    FAIL  sdc/pb_top_func_SS.sdc setup: 10.04 ps at u_handle_return.g_queue[0].write_pointer[0]$_DFFE_PP_/D, sign-off 20.05 ps, difference -10.00 (tolerance 0.5)
    FAIL  SS wr0_data[0] setup rise: model -240.72 ps, routed -245.49 ps, difference +4.77 (tolerance 2)
    FAIL  chain 2 forward trace: 1 position differs, first at 100: STIL g_bank[0].u_bank/u_alloc.g_row[217].live[2]$_SDFF_PP0_ polarity 1, CSV ... polarity 1, netlist ... polarity 0
    FAIL  pending row handoff:arcs:SS/wr0_valid/setup/rise holds no arc over the budget: remove it

The first copy has the ``hd0_ready`` budget of the functional SS SDC raised
from 500 to 510 ps, the second one setup entry of the slow model moved by
5 ps, the third one flop's polarity flipped in both the STIL file and the
table (which the comparison with the traced chains alone had let pass), and
the fourth a pending row for an arc within the budget. Before the forward
trace was added, a polarity flipped in a chain of the top and two swapped
flops already failed the comparison with the traced chains.

What was not run or is open
---------------------------

- The twelve arcs over the budget stand in ``signoff/pending`` with their
  causes (integration notes, section What the models rest on). All are on
  the pessimistic side. The scan outputs' gap was not traced to its root.
- The check times the hand-off with the kit's Liberty as installed. The
  sign-off command reads a copy of the sequential library without the
  ``when`` conditions of the clock gates' arcs. The worst slacks agree in
  both modes all the same, and paths behind clock gates in shift were not
  examined one by one.
- The TT model was written but its arcs were not measured.
- CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed on commit
  d46281b in 17 minutes, beside this run.
