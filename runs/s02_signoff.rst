s02: bank hold, the top's drop and outline, flat timing
=======================================================

The second whole sign-off took the open items of s01 in turn: the bank's
fast-corner hold, the top's static drop, the outline at 53%, and the project's
own checks that had not run (flat timing, scan shift, the targets).

Bank hold (run r14)
-------------------

The bank's routed repair stopped with hold 4.2 ps short at FF on four
``bw_data`` inputs. Its log showed why::

    [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from -9.789 to -15.417.
    [INFO RCX-0911] Round 2 kept: setup slack -15.539, total -3402.202, hold slack -4.229

The route stage read the layout flow's port share of 80%, which is there only
to keep the placer's port registers beside their pins. Against it every input
path missed setup, so hold buffers on the same paths were refused. The route
stage now reads the constraints again at the sign-off share before its
repair:

.. list-table::
   :header-rows: 1

   * - Bank run
     - Flow setup (ps)
     - Flow hold (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - r13 (repair at the flow's share)
     - -15.5
     - -4.2
     - +34.1
     - -2.2
   * - r14 (repair at the sign-off share)
     - +22.4
     - +20.0
     - +22.3
     - +19.7

The bank's whole sign-off then passed::

    SIGNOFF PASS pb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top drop (runs t16 to t18)
--------------------------

s01 read 1.505% on ``VDD`` at bank 0 against the top's 1.5% share. We ran the
sign-off's own drop script on that layout with one layer's resistance halved
at a time:

.. list-table::
   :header-rows: 1

   * - Layer halved
     - none
     - M6
     - M7
     - M8 and M9
     - V6
   * - Worst drop
     - 1.50%
     - 1.15%
     - 1.46%
     - 1.34%
     - 1.49%

Half of the drop lay in the banks' own M6 straps, which carried each bank's
current up to 5.4 um to the M7 straps at a 10.8 um pitch. Over every bank the
M7 straps now stand at 5.4 um (t16). At the new outline (t17) the drop moved
into the strip: 1.66% on ``VDD`` at repeaters in the strip's top rows below
banks 4 and 5. The same test there pointed at M5 (1.25% with M5 halved, 1.57%
to 1.63% for the other layers). Those rows were 9 um from the nearest M6 pair,
because the pair that would have run under the bank row fell inside the
banks' 2 um halo, so their current ran down the 0.12 um M5 straps. The M6
lattice now puts a pair 0.5 um below the halo (t18):

.. list-table::
   :header-rows: 1

   * - Top run
     - ``VDD``
     - ``VSS``
     - ``VDD_SENSOR``
   * - t15 (s01)
     - 1.505%
     - under 1.5%
     - under 1.5%
   * - t17, new outline
     - 1.66%
     - 1.58%
     - 0.08%
   * - t18, M6 pair under the bank row
     - 1.25%
     - 1.04%
     - 0.08%

Outline at 53% (run t17)
------------------------

With the r14 bank the old outline held 56.1% flat (``make check-targets`` on
t15). The core was sized for 53% from the measured areas, as the
specification's section Top floorplan derives, and t17 and t18 hold 52.9%
and 53.0%.

Flat timing
-----------

``make flat-timing`` first ran on the s01 layouts (top t15, bank r13). It
closed (setup +5.3 ps, hold +15.3 ps) but the top took up to 802 ps of the
bank inputs' 700 ps budget, at bank 0's ``bw_data``. Run on t17 (top
parasitics of its IR run) it missed setup by 5.7 ps on a write path into bank
7: the banks' timing views read those paths about 7 ps better than flat
timing. t18 repairs setup with 15 ps in hand, and flat timing of t18 with r14
passes in both modes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ps)
     - Worst across a bank (ps)
     - Worst inside a bank (ps)
   * - func, SS setup
     - +2.7
     - +12.5
     - +32.8
   * - func, FF hold
     - +19.6
     - +46.6
     - +19.6
   * - shift, SS setup
     - +721.2
     - +963.7
     - +4032.8
   * - shift, FF hold
     - +19.6
     - +46.6
     - +19.6

The bank input budget still does not hold in five of the eight placements.
The top's write buses take up to 774 ps of their 700 ps at SS::

    instance             into bank      left port                   out      left port
    g_bank[0].u_bank         774.2     -74.2 bw_data[440]         247.5      52.5 bd_data[254]
    g_bank[3].u_bank         616.2      83.8 br_slot[0]           241.7      58.3 bs_eligible
    g_bank[7].u_bank         766.2     -66.2 bw_data[391]         251.1      48.9 bs_free_rows[1]

The bank's side of those paths needs far less than its 300 ps, so the paths
close, but the split of the specification's section Bank port budgets is
wrong for the write buses, and stays open in ``signoff/pending``.

Sign-off
--------

Both levels pass the sign-off command, each in one whole run with
``--record`` (the top in 35 minutes, 20 of them DRC)::

    SIGNOFF PASS pb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop (``VDD``)
     - Power (mW)
   * - pb_bank (r14)
     - +22.3
     - +19.7
     - 0.43%
     - 68.1
   * - pb_top (t18)
     - +2.6
     - +20.5
     - 1.25%
     - 612.7

Checks seen to fail
-------------------

``make check-targets`` failed on the old outline (utilization 0.561 outside
0.50 to 0.56), on a copy of the t18 DEF with one repeater moved into the
sensor's halo (``cell rebuffer7491 (BUFx2_ASAP7_75t_L) lies in the
keep-out``), and on a copy with one M2 wire moved over the sensor (``signal
net _00058_ has a wire in the keep-out near (340.0, 330.0)``).
``make flat-timing`` failed on a bank SPEF from the wrong level, on a missing
SPEF and on a SPEF with every 500th net removed, and on negative hold slack
while the banks' flops still counted in the top's mean clock arrival. ``make
scan-shift-bad`` damages a copy of the bank netlist four ways and passes only
when the simulation rejects each.
