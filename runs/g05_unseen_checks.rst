g05: the models at every table point, and the top on new bank views
===================================================================

Release 1.2.2 looks at what sign-off leaves out: the timing models away
from their first table point, coupling between wires, and the analyses that
no tool here makes. g05 is the working checkout's runs for it. The first
comparison of the bank's views at every table point found them optimistic
against sign-off's parasitics, so the views are now written from an
extraction equal to sign-off's and the top was laid out again on them. The
last of these layouts misses hold at FF by 0.17 ps on one register port
input, so g05 ends without a signed-off working build.

Models at every table point
---------------------------

``make check-handoff`` used to compare each arc of the top's models at one
point (no input slew, the first load of its tables). It now times the
routed top in OpenSTA at every index point of every arc's tables: setup and
hold at the 8 by 8 points of clock and data slew, clock to output at each
clock slew of the arc's table and each of its loads, and the clock-tree
arcs at their 8 slews. The bank's views are timed the same way on the
routed bank, and also at the slews and loads that the top presents at each
of the eight placements (input slews 12 to 121 ps, clock slews 16 to 43 ps,
loads 1 to 41 fF at SS). An arc over the 2 ps budget is optimistic when a
late arc reads early or an early or hold arc reads late. On the layouts of
1.2.1 the arcs check took 316 s and the bank's 533 s, at three sessions of
four threads.

OpenSTA keeps the parasitics that it reduced for the first load it saw, so
a later ``set_load`` never reached the delays. The check reads the SPEF
again after each change of load, and two points checked in fresh sessions
gave the same figures to the last digit.

On the layouts and views of 1.2.1 (arcs over the budget, optimistic and
pessimistic):

====================================  =========  =========  =========
Part                                  SS         TT         FF
====================================  =========  =========  =========
top models                            89 / 128   91 / 100   92 / 94
bank views, the flow's extraction     38 / 40    39 / 40    39 / 40
bank views, sign-off's extraction     2007/2715  149 / 153  223 / 225
====================================  =========  =========  =========

Two causes were found.

- The bank's views were written from the layout flow's own extraction. The
  layout tool's extractor, with the kit's rules and the same via
  resistances as sign-off, gave 1,127,428 coupling entries for the bank
  against sign-off's 995,232, and against sign-off's parasitics the views
  lay up to 8.4 ps on the optimistic side. The abstract stage now extracts
  the routed level with OpenROAD as sign-off does
  (``flow/common/extract.tcl``), and its SPEF of the bank equals sign-off's
  but for the date line. The views are written from it, with a gate's
  inputs taken one by one, as the top's models already were.
- At the last load index (92.16 fF) 82 ``rd0_data`` late arcs of the top
  read up to 6.13 ps early, and 39 of the bank's outputs up to 5.5 ps,
  while every lower load agreed within 0.8 ps. OpenSTA reduces a driver's
  net to a pi model, and once the capacitance before the wire's first
  resistor falls below a thousandth of the rest it drops the wire's
  shielding and takes the whole load as the effective one. For
  ``rd0_data[201]``, whose ``BUFx2`` sits at its pin (0.082 fF before the
  first resistor), the last stage's late fall is 301.38 ps at 82 fF and
  309.97 ps at 83 fF in OpenSTA, against 301.36 and 303.83 ps in the layout
  tool, which keeps the pi model at every load. Neither tool extrapolates
  there (the driver sees 92.16 fF, inside its table), and the port slew
  passes 320 ps near 57 fF, far from the step. 47 of the top's 1,218
  outputs step below their last index, and every failing top arc is among
  them. No setting of the model writer moved its load indices. The top's
  models now state a ``max_capacitance`` of 46.08 fF on every output, a
  load index of every output table but four (whose drivers step above
  495 fF and interpolate within 0.9 ps up to it), and the check counts the
  table points above an output's limit without comparing them.

The fast views hold fast delays: the bank's ``ba_valid`` late rise at no
input slew and its own wire reads 175.48 ps in the fast view and 175.47 ps
on the routed bank at FF, against 297.14 ps in the slow view, so writing
each corner in a session of its own keeps the corners apart.

The check was seen to fail on a top model with one interior setup value
moved by 5 ps (one of 64 points, optimistic), on a bank view with the same
change (the grid point and five placements), on a fast bank view whose
``ba_valid`` early arc was made 3 ps later (all 42 grid points and every
placement, optimistic), on a pending row that covers no arc over the
budget, on a timing file missing 8 points and on one with an unparsed line.

The top on the new views
------------------------

The bank's layout did not change (routed DEF
``e127dad56ebb1efbfc926842eea2d28f``), but the top's synthesis is keyed on
the bank's views and was built again each time they changed.

g05a, views from sign-off's extraction with every output at 46.08 fF,
routed top ``c636825e22310123734399afc3f8319f``: sign-off passed under
``pb_top`` and ``pb_top_1200`` (``--record``), and every project check
then run passed.

====================================  ==================  ==============
Figure                                1.2.1 (g03, g04)    g05a
====================================  ==================  ==============
setup WNS at SS, 1.0 GHz (ps)         +189.3              +188.3
setup WNS at SS, 833 ps (ps)          +22.3               +21.3
hold WNS at FF (ps)                   +3.9                +4.3
flat setup at 833 ps, hold (ps)       +21.8, +5.1         +21.1, +3.1
``clk`` mean latency at SS (ps)       442.9               406.9
power at TT, 1.0 and 1.2 GHz (mW)     603.3, 721.0        602.6, 720.1
hold buffers at the top               5,721               4,859
register port window at 833 ps        -20.7               -5.1
====================================  ==================  ==============

Its hand-off check passed every top arc within the budget or on the
pessimistic side (0 optimistic at SS, TT and FF), and the bank's views
showed no optimistic arc from the extraction any more: the two parts gave
the same figures, as the two SPEFs are alike. One bank arc stayed
optimistic: ``bd_data[494]``'s late fall at 46.08 fF read 2.00 ps early at
TT and 2.07 ps at FF, at the clock's last slew index. Its driver steps at
44.8 fF in OpenSTA. The top loads that output with 17 to 26 fF, where the
view agrees within 0.3 ps, but the view's stated range included the step.
The scan part of that check failed only because the scan shift had not
been run again on the new top before it.

g05b, the bank's outputs at 44 fF (below the 44.8 fF step, above the
41.1 fF that the top presents at any bank output), routed top
``6a2c84c1c66e6f5cb200fe20388c5393``: sign-off under ``pb_top_1200`` read
hold at FF 2.4 ps short at ``reg_addr[7]`` and one more register port
input. The routed repair had padded these inputs to its 16 ps margin on
the flow's own extraction, so sign-off read them up to 18.4 ps lower.

g05c, the routed repair's hold margin at 20 ps, routed top
``421c79f635059728d2f857164ce8b52c``: ``reg_addr[2]`` at -0.17 ps, and
setup at 833 ps +20.1 ps. The repair reports that it could not bring every
hold endpoint to the margin (hold 7.0 ps in its own extraction after its
last round). Setting sign-off's via resistances in the technology before
the routed repair left the routed DEF the same byte for byte, so the
layout tool's routed extraction does not read them. Main holds g05c. Its
last hold miss needs an ECO on the routed database, which was not written.

Coupling bound
--------------

``make coupling-bound`` ran on the layouts of release 1.2.1 (run cb_rel,
``build/cb_rel``), eight sessions in 12.5 minutes at two side by side.
Sign-off's SPEF had grounded 1.6% of the bank's coupling and 9.9% of the
top's, and at a factor of 1 the sessions gave sign-off's worst slacks within
0.36 ps. At the bound the top's worst setup at SS is -102.9 ps at 1.0 GHz
and -269.9 ps at 833 ps, its hold at FF -91.2 ps, and the bank's -40.6,
-113.7 and -29.9 ps. The capture clock of the worst scan and register
links at FF arrives 83.7 and 86.7 ps later at the bound than with no
coupling (31.2 and 36.6 ps in the bank), which is most of every short
class. The integration notes give the figures by class.

The top's per-level sessions first read the SPEF with '/' as its divider,
as OpenSTA's default, while sign-off's SPEF declares '|'. The top's netlist
is flat, and many of its net names hold a '/' of their own
(``u_egress_xbar.g_port[1].g_link[3].u_link/rebuffer25444``), so 2,408 nets
were read without wires, and the path from ``g_bank[0].u_bank/bd_data[24]``
to ``u_egress_xbar.g_port[1].west_beat[24]`` showed 523.1 ps of setup
against sign-off's 248.8 ps. The warnings were capped at 1,000 and hid it.
With the divider declared, that path reads 245.6 ps, and the session
checks that every driven net carries parasitics.

The flat sessions, which would bound the paths into and out of a bank,
are not in the default list. OpenSTA keeps only the last SPEF read for
each side once ``-max`` or ``-min`` is given, so the banks' files replaced
the top's. One merged SPEF of the flat design for each side (the top and
eight copies of the bank, about 820 MB) left 9,176 drivers of top nets that
reach a bank pin without the bank's loads, where reading the same files
with ``-path`` leaves none, and the session stops on that check. The cause
was not found.

It was seen to fail on a SPEF without coupling (``holds no coupling
capacitance``), with the timer's own factor of 2 (``the late factor is not
applied: it moves the arrival at 9 of 9139 endpoints``, since
``-coupling_reduction_factor`` above 1 acts as 1), on a report without its
section on capture clocks, on the old SPEF with '/' as its divider (2,408
driven nets without parasitics) and on the merged flat SPEF.

Supply grid currents
--------------------

``make grid-currents`` read sign-off's drop analysis of g05a. The kit
states no current density limit. The largest currents per um of width are
on the banks' M6 supply stripes at the top: 9.98 mA/um at 1.0 GHz and
11.93 mA/um at 1.2 GHz (2.87 and 3.44 mA in 0.288 um), and 2.8 mA/um on
the bank's own M5 straps at 1.2 GHz. The script was seen to fail on a
missing or renamed CSV, a damaged line, a changed header, dropped rows
that change the largest current, a net missing from the DEF, an undefined
via, a ``+ STYLE`` in a route and a broken LEF rectangle. Dropped rows that
keep the largest current are not caught.

Not done
--------

- No working build of the final commit passed sign-off: g05c misses hold
  at FF by 0.17 ps. An ECO stage on the routed top is the next step, then
  ``make record``, the hand-off with the pending rows that its check
  gives, the integration notes' figures and the release run.
- The coupling bound's flat sessions.
- The integration notes still give the figures of the layouts of 1.2.1
  where they describe the top; their new sections (what sign-off does not
  check, the models' range) do not depend on the layout.
