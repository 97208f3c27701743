r13: repair after routing, the write valid's budget and the fast libraries
==========================================================================

Three changes since r08 reached the bank together: timing repair on
extracted parasitics after detailed routing, 600 ps outside the bank for
bw_valid (the port that enables the write input register's clock gate),
and the fast corner's library list. The checks, the mode timing and the
abstract views had read the kit's second SIMPLE library at FF (dated
250407) after the one that the flow reads, and taken its delays; they now
read the flow's list, and the library lists count among the stage
settings, so that a change to them redoes the layout.

The run reached the abstract views in 2 min 7 s. Detailed routing closed
with no violation; global routing overflowed by 3,290 tracks on 2,960
gcell edges, all with free tracks, worst at (66.1, 92.3) um, the lower
tier's south edge by corridor 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r13
   * - setup WNS, final, functional
     - -4 ps
     - +22 ps
   * - hold WNS, final, functional
     - +1 ps
     - -4 ps (fast corner, bw_data into write_data)
   * - hold WNS, final, shift
     - +2 ps
     - -3 ps
   * - cells (no taps, fill or SRAMs)
     - 22,645
     - 23,673
   * - standard cell area
     - 3,326 um2
     - 3,416 um2

The timing is the project's own (mode timing: both corners in one
session, the tree's mean arrival taken at each). Sign-off, which reads one
corner a session, was not run on this layout: it stopped on two lists of
open items in the checkout. The hold misses sit on the input ports at the
fast corner, where the mean arrival that the budgets count from is a
different register than at the slow one; only sign-off can say whether
they stand.
