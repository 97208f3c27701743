g02: both levels at 833 ps
===========================

Run record g01 listed what fails at 833 ps on release 1.1's layouts: the
bank's allocator, SRAM write and read paths by up to 107 ps, and at the top
the cycle-1 meta build, ``hd_ready``, the register port, the crossbar, the
write result and the write bus by 54 to 97 ps. Those layouts were built for
1.0 GHz, whose repair stops once a path meets 1.0 GHz with its margin. This
record follows the runs that took both levels to 833 ps, judged at global
route and then by sign-off's slack check at 833 ps, and the changes that
each run justified.

The flow times the faster grade
-------------------------------

Both levels' flow SDCs set ``CLK_PERIOD_PS`` to 833, so synthesis, placement
and every repair aim at 833 ps. Sign-off of the 1.0 GHz grade reads the same
functional SDC at 1000 ps, and the bank's port budgets are given for each
grade (specification, section Bank port budgets).

Bank runs, worst setup slack at global route in the flow's own view, with
the flow's 5% port margin on the inputs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at global route
     - Worst paths
   * - b1
     - flow at 833 ps, 1.0 GHz shares of the period as budgets
     - -66.4 ps
     - ``bw_valid`` into its clock gate, bank inputs, SRAM to read rotate
   * - b2
     - budgets for 833 ps, LVT clock buffers
     - -51.3 ps
     - ``bw_valid``, SRAM outputs to the parity bits of the read beat
   * - b3
     - SLVT cells in synthesis
     - -24.7 ps
     - ``br_slot`` into ``read_fits`` (inside the flow's port margin)
   * - b4
     - SLVT cells only from the layout's repair
     - -28.4 ps
     - ``br_len`` into ``read_fits``, internal paths -5.8 ps

Later bank runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - b5
     - M5 straps at half the pitch, about 2.7 um
     - global routing overflowed: M5 at 66% of its tracks, 24% of the die
       over what detailed routing can fill
   * - b6
     - one more M5 pair near either edge of each SRAM corridor (GR6)
     - global routing clean; ``VSS`` drop 0.31% at 1.2 GHz (80.5 mW)
       against 0.55% on b4 at 1.0 GHz; SLVT 27.99%
   * - b7
     - b6 with a setup margin of 6 ps in place of 12 ps
     - global routing overflowed (15% of the die over)
   * - b8
     - b6 with every port buffer kept in the repairs after placement
     - sign-off at 1.0 GHz: setup +29.6 ps, hold +5.5 ps, electrical
       checks pass; SLVT 25.8%

The allocator, which g01 found 107 ps short, met 833 ps in b1 already: its
744 ps of cells came from a synthesis that had 1000 ps to fill. The read
path's parity bits (SG3) took SLVT cells on their XOR chains. Sign-off at
833 ps passed b3 with +19.7 ps of setup and +1.8 ps of hold and b4 with
+17.2 ps and +6.6 ps. b4 was kept, with 26.7% SLVT cells against b3's
25.3%, since its SLVT cells stand only where the repair found a path short,
and its hold has more room.

The first whole sign-off of b4 at 1.0 GHz failed on the drop: ``VSS`` read
0.55% against the bank's 0.5%, at ``clkbuf_3_1__f_clk`` on the east end of
a row in the west SRAM corridor, 3.82 mV where the rest of the logic stayed
under 1.8 mV. A corridor's rows end at SRAMs on both sides, so their rails
are fed only from the strap pair in its middle, 2.4 um away. Halving the
strap pitch everywhere (b5) fed them but took M5 from the logic below the
SRAMs, and a pair near each corridor edge (b6) did the same for 4 straps in
all. Its first sign-off then failed the electrical check on ``bw_data[508]``,
which met its register with no buffer: the repairs after placement had
taken the port buffer off, since the setting that keeps them held only in
the global placement's session (b8).

Top runs at global route, each with the bank of its time:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at global route
     - Worst paths
   * - t1
     - flow at 833 ps, 1.1's bank views
     - -209.8 ps
     - write bus into bank 7, against budget views still set for 1.0 GHz
   * - t2
     - bank b3's views, SLVT cells in synthesis
     - -148.4 ps
     - write bus into banks 5 to 7, ``rq`` port registers (-83.5 ps),
       crossbar from bank 0 (-67.7 ps)
   * - t3
     - strip registers (GR1), bank b4, SLVT only from repair
     - +1.2 ps
     - ``reg_req``, ``hd_ready``
   * - m1
     - ``clk`` on the south edge (GR2), routed hold repair to 16 ps (GR5)
     - -64.3 ps
     - crossbar from bank 0, register port

t3 routed to +14.1 ps of setup at 833 ps in sign-off, but its hold missed on
55 port inputs by up to 9.3 ps (``reg_req``), where the flow's own
extraction had left 1.7 ps: GR5. m1 looked worse at global route, with the
crossbar from bank 0 at the far end of a tree that now starts in the middle,
and routed to +11.7 ps of setup and +2.0 ps of hold at 833 ps in sign-off.

The top's drop at 1.2 GHz
-------------------------

The first whole sign-off of m3 under ``pb_top_1200`` read 1.72% of drop on
``VDD`` and 1.61% on ``VSS`` against the top's 1.5%, at ``input2432`` and
``hold31840`` in the strip's south rows under the ``wr0_`` pins (12.1 and
11.3 mV); at 1.0 GHz the same layout read 1.44% and 1.34%. A map of the
1.0 GHz drop in 40 by 20 um bins showed 7 to 10 mV along the south rows
between x = 0 and 80 um, 4 to 7.6 mV over the rest of the strip, and 8.6 mV
at the bank pins. The port buffers and their hold buffers stand in the rows
next to the pins, where each rail runs up to 5.4 um to an M5 pair at the
10.8 um pitch, and signals used only 15% of the top's M5 tracks. m4 halves
the M5 pitch over the whole top and doubles the M7 straps over the banks:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``VDD`` at 1.2 GHz
     - ``VSS`` at 1.2 GHz
     - Worst site
   * - m3
     - 1.72%
     - 1.61%
     - strip's south rows under ``wr0_``
   * - m4
     - 1.19%
     - 0.97%
     - bank 0's and bank 7's pins

The drop now peaks at the bank pins, where the banks' 80.4 mW each at
1.2 GHz enter the top's grid. The top's power at 1.2 GHz is 721.0 mW, of
which the banks take 643.4 mW.

The clock
---------

The top's registers are balanced to the banks' registers, so their mean
latency is the tree's arrival at the bank clock pins plus the bank's own
insertion delay. The tries below were judged after the tree, each alone,
on the same placement (mean over the top's 6,804 registers of 1.1's RTL):

.. list-table::
   :header-rows: 1

   * - Try
     - Mean at SS
     - Mean at FF
     - Bank pins at SS
     - WNS after the tree
   * - west pin, as built
     - 500.8 ps
     - 318.9 ps
     - 274.9 to 300.3 ps
     - -49.8 ps
   * - wire estimate on M6 and M7
     - 500.8 ps
     - 318.9 ps
     - the same
     - the same
   * - buffer distance 100 um
     - 548.2 ps
     - 334.7 ps
     - 329.3 to 339.7 ps
     - -54.6 ps
   * - larger clusters
     - 540.4 ps
     - 334.4 ps
     - 304.1 to 321.4 ps
     - -46.1 ps
   * - no insertion delay of the banks
     - 541.6 ps, spread 196 ps
     - 339.8 ps
     - 304.2 to 329.7 ps
     - -191.8 ps
   * - south pin between ``rd0_`` and ``wr1_``
     - 436.7 ps
     - 272.4 ps
     - 213.9 to 227.7 ps
     - -50.9 ps
   * - south pin, buffer distance 60 um
     - 432.3 ps, spread 43 ps
     - 259.6 ps
     - 198.5 to 229.3 ps
     - -64.6 ps

The bank's own tree was also built of LVT buffers: sign-off's clock figure
of the bank fell from 232.4 to 226.6 ps at SS (the abstract's mean arrival,
which leaves out the clock pin's driver, reads 201.1 ps on the final bank).
The mean of 436.7 ps is 221.5 ps to the bank pins, the bank's 198.8 ps (the
abstract's figure of that run) and 16.4 ps more to the top's registers.
350 ps would take a bank insertion delay of about 115 ps at SS, or bank pins
reached in about 135 ps; no setting came near either. Letting the top's
registers run ahead of the banks' would put the difference on the crossbar
and the write result, which leave the banks with 250 ps of the cycle. The
target stays open at its best figure, with what limits it.

One routed DEF for one commit
-----------------------------

In release 1.1 the working checkout's build of the top (h8) routed
differently in detail from two clean checkouts of the same commit (run
record h01). The route stage of layout m1 (the 833 ps top of commit 0ccdc47,
built in the working checkout while sign-off runs took the other cores) was
run twice more from its global routes, in clones of the same commit: once
with the build folder inside the clone and an empty environment as CI has
it, and once with the build folder a link to another disk. All three
``6_final.def`` files are equal byte for byte (MD5
fd576932c7c1043e859abba0d08ec9f2), so neither the checkout's folder, the
link, the environment nor the load on the machine changes the route. The
cause of h8's difference was not found. The h8 build had been resumed from
stages built under earlier scripts, which the stage keys may not have told
apart; that was not checked. The release run compares its DEFs with those
of the ``make record`` run g03 in the working checkout.

Where 1.2 stands
----------------

The layouts of commit 6a7758d (bank b8, top m4) are signed off under all
four configurations in run g03, ``make record`` in the working checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pb_bank``
     - ``pb_bank_1200``
     - ``pb_top``
     - ``pb_top_1200``
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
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
   * - power at TT, leakage (mW)
     - 67.29, 1.23
     - 80.43, 1.23
     - 603.35, 0.23
     - 720.97, 0.24
   * - static drop, worst rail
     - 0.26%
     - 0.31%
     - 1.00% ``VDD``
     - 1.19% ``VDD``

Flat timing (``make flat-timing``): setup +188.8 ps at SS at 1.0 GHz and +21.8 ps at
833 ps, hold +5.1 ps at FF; in every placement at least 82.6 ps of a bank
input's budget is left at 1.0 GHz and 32.6 ps at 833 ps, and 17.6 ps of the
input hold budget at FF. In g03 itself flat timing failed to start: its new
session of the 1.2 GHz grade set the period inline, so the shell took the
first assignment for a command in every session, and each session failed
as a check that cannot run must. The recipe was mended and the run above
is on the same layouts.

Against release 1.1's targets: 250 hold buffers a bank and 5,721 at the
top (at most 1,949 and 7,931), SLVT 25.8% in the bank, 27.6% at the top and
26.3% flat (at most 28%), the outline unchanged at 50.9% flat. The top's
``clk`` latency is 442.9 and 272.6 ps at SS and FF, short of 350 ps at SS (see The
clock).

Not run or not read: the window table of g01 was not made again on the
layouts of 1.2 (every port group passes setup at SS at 833 ps and hold at
FF in sign-off, so every window is positive); ``make hold-breakdown`` was
not run on them; the ranges of the clock arrivals were not read. The
protocol models were neither changed nor run again: the strip registers
keep the cycle in which a write reaches the bank's input register and
every cycle that the ports show. The release run from a clean checkout was
not made in this work.

The hand-off of g03 passes its checks with 29 model arcs pending, all
pessimistic: the hold arcs of ``hd0_ready`` and ``hd1_ready`` (up to
5.79 ps over the 2 ps budget) and the late clock-to-output arcs of eleven
scan outputs. Its first run failed the pin order check, which did not yet
know ``clk`` on the south edge, and a pending row of 1.1 that held no arc
over the budget; both were mended and the hand-off was run again.
