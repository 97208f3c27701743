g06: a routed ECO on sign-off's timing, and the top of release 1.2.2
====================================================================

g05 ended with a top that missed hold at FF by 0.17 ps at ``reg_addr[2]``
(routed DEF ``421c79f635059728d2f857164ce8b52c``, g05c), where the layout
flow's routed repair read +7.0 ps. g06 is the working checkout's runs that
found why the two readings differ, added a routed ECO stage that times the
layout as sign-off does, and signed off the result at both grades with
``--record``.

Why the routed repair and sign-off differ
-----------------------------------------

The port budgets of the SDCs count from the register whose clock arrival
is nearest the block's mean (sign-off's helper ``at_mean_arrival``). Three
things differ between the routed repair and sign-off:

- The routed repair reads the SDC that the flow wrote at the clock tree
  stage (``5_1_grt.sdc``), with one reference register picked for the slow
  and fast corners together on the tree of that stage
  (``u_ingress1.port_beat[57]``). Sign-off picks one register per corner on
  the routed tree: ``u_write_bus.g_strip[1].west_beat[381]`` at SS and
  ``u_egress_xbar.g_port[0].out_beat[107]`` at FF. On g05c's layout with
  sign-off's parasitics, the flow's register arrives at FF 2.0 ps after
  sign-off's (242.66 against 240.64 ps early).
- The routed repair times on the layout tool's own extraction; the rest of
  the 7.2 ps lies there and in the tool's timer (not broken down).
- laypnr's copy of sign-off's helper counts other sinks and, in a session
  with one corner and sign-off's parasitics, picked
  ``u_handle_return.g_queue[0].entry[0][11]`` at SS and
  ``u_egress_xbar.g_port[0].out_beat[98]`` at FF. Its hold at FF came within
  0.05 ps of sign-off's there, its setup at SS 1.4 ps below (18.68 against
  20.07 ps), by luck of the pick rather than by construction.

The routed ECO stage
--------------------

A stage ``eco`` now stands between ``route`` and ``finish`` at both levels.
For each round, laypnr writes the DEF, OpenROAD extracts it as sign-off does
(``flow/common/extract.tcl``: the kit's rules, sign-off's via resistances),
and OpenROAD times each sign-off mode at SS and FF with one corner loaded,
the parasitics read before the mode's own SDC, as sign-off does
(``flow/common/eco_timing.tcl``). It writes the SDC as it applies. Where
hold at FF is under 2 ps, laypnr reads that SDC and the same SPEF, repairs
hold in that mode (``repair_timing -hold -hold_missed_only``), and places and
routes the edits (``follow_edits -detailed``), one mode at a time. After a
round with edits every mode is timed again on a new extraction. The figures
are in ``reports/eco.tsv`` of each level.

OpenROAD's figures of the stage equal sign-off's: on g05c's top, hold at FF
-0.172 ps and setup at SS +20.065 ps at 833 ps (sign-off: -0.000172 and
+0.020065 ns); in the bank +5.458 and +12.584 ps (sign-off of 1.2.1:
+0.005458 and +0.012584 ns). laypnr read the failing end at -0.170 ps on
the same SPEF and SDC.

On the top the stage upsized three hold buffers from ``BUFx2_ASAP7_75t_R``
to ``BUFx4_ASAP7_75t_R``:

========================  ==========================  ======================
Instance                  Path                        Hold at FF before (ps)
========================  ==========================  ======================
``hold28323``             ``reg_addr[2]`` to           -0.172
                          ``u_regs.access_addr[2]``
``hold28339``             ``reg_addr[1]`` to           +0.223
                          ``u_regs.access_addr[1]``
``hold29459``             ``reg_req`` to               +0.336
                          ``u_regs.access_valid``
========================  ==========================  ======================

The edits routed with no violation. On the new extraction the stage read
hold at FF +3.107 ps in the functional mode and +3.982 ps in shift, and
setup at SS +17.325 ps at 833 ps (``u_regs.access_valid``), against
+20.065 ps at ``u_handle_return.g_queue[0].head_entry[8]`` before. The bank
had no hold end under 2 ps in either mode, so its layout is that of 1.2
(routed DEF ``e127dad56ebb1efbfc926842eea2d28f``). The top's routed DEF is
now ``b7b0c7d5270f19c84a6e895a0b7a9d2b``. The stage took 7.4 minutes at the
top (one round with edits, eight OpenROAD sessions of 20 to 85 s) and
1.7 minutes in the bank.

Built twice from the same inputs (the second time after a change to the
stage's comments only), the stage gave the same DEF byte for byte.

Found while building it
-----------------------

- The first version timed and repaired in laypnr alone. Its picks of the
  reference registers read ``reg_addr[2]``'s hold within 0.05 ps of
  sign-off's, but the repair, with only the fast corner loaded, added a
  ``BUFx2_ASAP7_75t_R`` in front of ``u_regs.access_addr[2]`` (31.9 ps at
  SS), and sign-off then read setup +9.0 ps at 833 ps (hold +3.1 ps). With
  OpenROAD's SDC and the same margin the repair upsized buffers instead:
  the worst setup fell by 2.7 ps, ``u_regs.access_valid``'s by 8.5 ps.
- OpenROAD then read the stage's SPEF with '/' as the divider, as
  ``extract.tcl`` wrote it. The top's flat names hold '/', so 22,306 names
  were taken apart as hierarchy and their nets went without parasitics, and
  hold at FF read -4.2 ps at crossbar registers
  (``u_egress_xbar.g_port[0].west_beat[446]``) that sign-off passes.
  ``extract.tcl`` now declares the divider '|' wherever a name holds '/',
  as sign-off's own SPEF does, and its top SPEF then equals sign-off's but
  for the date line. The bank's names hold no '/', so its SPEF and views
  did not change.
- In that run laypnr saw no end under the margin where OpenROAD saw one,
  wrote no layout, and the stage stopped. The repair session now stops
  with a message of its own when OpenROAD's timing finds ends under the
  margin and the layout tool none. Run by hand on the final layout, where
  laypnr reads no end under 2 ps (worst +3.108 ps), it stopped with that
  message and left no completion file.

Sign-off of the top
-------------------

``signoff run`` with ``--record`` under ``pb_top_1200`` and then ``pb_top``,
one at a time (47 and 50 minutes, beside the project checks): ``SIGNOFF
PASS`` under both, 29 checks passed, not applicable ``frozen``,
``antenna``, ``rebuilt``, ``faults`` and ``record`` (the run wrote its
figures to ``runs/signoff.csv``). The bank's configurations were not run
again: its layout, views and DEF are those of g05's ``--record`` runs.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - g03 (1.2.1)
     - g05a
     - g06
   * - setup at SS, 1.0 GHz (ps)
     - +189.3
     - +188.3
     - +184.3
   * - setup at SS, 833 ps (ps)
     - +22.3
     - +21.3
     - +17.3
   * - hold at FF (ps)
     - +3.9
     - +4.3
     - +3.1
   * - flat: setup at 1.0 GHz and 833 ps, hold (ps)
     - +188.8, +21.8, +5.1
     - +188.1, +21.1, +3.1
     - +183.0, +16.0, +3.0
   * - ``clk`` mean latency at SS and FF (ps)
     - 442.9, 272.6
     - 406.9, 250.0
     - 419.4, 259.9
   * - ``sens_clk`` mean latency at SS (ps)
     - 164.3
     - 182.7
     - 223.5
   * - power at TT, 1.0 and 1.2 GHz (mW)
     - 603.3, 721.0
     - 602.6, 720.1
     - 603.6, 721.2
   * - static drop of ``VDD``, 1.0 and 1.2 GHz
     - 1.00%, 1.19%
     - 1.00% at 1.0 GHz
     - 1.00%, 1.19%
   * - cell area (um2)
     - 7,578.5
     - 7,491.5
     - 7,608.9
   * - routed logic cells
     - 58,544
     - 58,588
     - 59,019
   * - hold buffers
     - 5,721
     - 4,859
     - 6,524
   * - wire length (m)
     - 2.176
     - 2.207
     - 2.197
   * - wire capacitance (pF)
     - 404.02
     - 405.52
     - 406.98

The routed repair's hold margin of 20 ps (g05c, kept here) padded more
ends than g05a's 16 ps: ``make hold-breakdown`` counts 6,524 hold buffers,
2,340 of them spare at FF by its first-order estimate, 881 of those at
output ports and 1,125 on scan links within one clock gate (g05a: 4,859
and 994). The target of 7,931 holds.

Project checks and hand-off
---------------------------

All on the top of g06 in the working checkout, the bank's runs of g05 beside
it:

- ``check-floorplan``, ``check-targets`` and ``cell-kinds`` of both levels
  pass: the top's SLVT share 27.1% of its 59,019 logic cells, flat 26.2%
  (limit 28%); flat utilization 50.9%; widest channel 2.08 um; 64,876 routed
  signal nets read and none across the sensor's keep-out.
- ``scan-shift``: every chain shifts at its traced length (4 a bank, 41 at
  the top, at most 979 flops), the same lengths and polarities as in g03.
  ``scan-paths`` and ``reset-check`` pass.
- ``flat-timing``: setup at SS +183.0 ps at 1.0 GHz and +16.0 ps at 833 ps,
  hold at FF +3.0 ps in both modes; at least 57.6 ps of the bank input
  budget left at SS at 1.0 GHz, 38.2 ps at 833 ps and 17.7 ps of the input
  hold budget at FF in every placement.
- ``power-corners``: leakage of the top's own cells 1.489, 0.225 and
  0.141 mW at SS, TT and FF, the block 14.78, 10.08 and 9.78 mW; TT equals
  sign-off's figure of all four configurations.
- ``sensor-timing``: the codes +16,525.8 ps setup at SS and +1,420.8 ps hold
  at FF, the synchronizers' first stages +822.5 and +655.5 ps at the two
  grades, ``sens_rst_n`` +9,273.8 and +121.0 ps.
- ``grid-currents``: the largest current per width stays on the banks' M6
  supply pins at the top, 9.98 and 11.93 mA/um at 1.0 and 1.2 GHz.
- ``coupling-bound``: sign-off's SPEF grounded 9.8% of the top's coupling;
  at a factor of 1 the sessions give sign-off's worst slacks within
  0.67 ps; at the bound the top's worst setup at 833 ps is -282.4 ps and
  its hold -109.1 ps, and the capture clock of the worst register link at
  FF arrives 113.6 ps later than with no coupling.
- ``cycle-classes`` at 833 and 1000 ps and ``hold-breakdown``: each run's
  worst slack equals sign-off's; the port windows are in the integration
  notes (section Port budgets).
- ``make handoff`` and its check: the SDCs give sign-off's slacks within
  0.01 ps. No arc of the top's models or of the bank's views is optimistic
  beyond the budget at any corner. The pessimistic arcs over the budget
  are the early clock-to-output arcs of ``rd0_data`` and ``rd1_data`` at
  46.08 fF (25 at SS, 222 at TT, 149 at FF, up to 2.41 ps), the scan
  outputs' late arcs of before (23 at SS, 5 at TT, up to 3.86 ps) and the
  bank's ``br_slot[0]`` setup rise at SS (2.16 ps at a clock slew of
  160 ps, 1.38 to 1.84 ps at the placements' slews).

The ``rd0_data`` rows were traced on ``rd0_data[300]`` at TT, timed in
OpenSTA at loads between the table's points (a clock slew of 20 ps, early
fall): 445.00, 461.68, 469.99, 474.98, 478.30, 483.79, 487.22 and
490.80 ps at 20, 30, 35, 38, 40, 42, 44 and 46.08 fF. The delay rises
1.66 ps/fF but for 5.49 ps between 40 and 42 fF, where sign-off's timer
drops the short wire's shielding; the model's table runs straight from
11.52 fF (430.89 ps) to 46.08 fF (488.48 ps). The rows in
``signoff/pending`` say so; the other pins of the rows were not timed
between the table's points.

``runs/pb_top_routed.png`` is drawn again from g06's routed DEF by ``make
LEVEL=pb_top images IMAGE_DEF=build/pb_top/results/6_final.def`` and scaled
to 945 pixels wide.
