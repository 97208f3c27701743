r08: the bank from RTL to abstract views
========================================

With the port margin of r05 and the SRAM edges of r07, the bank ran from
synthesis to its abstract views in about two and a half minutes on six
threads. Every stage below is this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Standard cell area
     - Setup WNS (functional)
     - Hold WNS
   * - synthesis
     - 12,801
     - 2,189 um2
     -
     -
   * - detailed placement
     - 16,580
     - 2,784 um2
     - +16 ps (ideal clocks)
     - not yet repaired
   * - clock tree
     -
     -
     - -3 ps
     - -67 ps, input ports
   * - global routing
     -
     -
     - -8 ps
     - -1 ps
   * - final, extracted
     - 22,645
     - 3,326 um2
     - -4 ps
     - +1 ps

Cells exclude the 9 SRAMs, 3,590 taps and the fill. No cell is SLVT;
8,928 of the final cells are LVT and the rest RVT. The die is 80 by 260 um
with the SRAMs, cells and taps over 75% of the core. The south band holds
large empty stretches (the placed picture shows them), so the bank could
lose some 40 um of height.

Global routing overflowed by 1,885 tracks on 1,729 gcell edges, all with
free tracks, 15% of the die over what detailed routing can fill and 130% at
worst, at the lower tier's south edge, (28.5, 91.2) um. Detailed routing
then closed with no violation in 13 s; the router also names 879 markers
among cells and supplies that it does not count, which sign-off's routing
check has not yet judged.

Sign-off's slack and electrical checks on the routed layout::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.004379 ns (at least 0), bw_valid to u_write_gate.u_icg/ENA
    PASS  electrical   13 of 13 items passed

The one miss is the port bw_valid, which enables the write input
register's clock gate without a register between. The gate's clock
arrives about 150 ps before the mean arrival that the port budget counts
from, so the 300 ps that the bank keeps of the cycle are not enough. That
needs an RTL change. The next paths, SRAM writes of the allocator and
meta word, carry up to seven hold buffers (about 220 ps) for the SRAMs'
50 ps hold at a clock pin that the tree reaches early.

Of the 5,335 hold buffers, most sit on the bank's inputs: the top gives
its inputs no minimum delay, and the registers behind them are clocked up
to 45 ps after the tree's mean arrival, so every input path needs 150 to
180 ps of buffers at the slow corner.

The abstract views were written one corner to a session: clock to
bd_data[0] reads 394 ps at the slow corner and 205 ps at the fast one.
