r10 to r12: where the hold buffers go
======================================

r08 placed 5,335 hold buffers, a third of the bank's cells. Counted by
what the last buffer of each chain drives, after global routing:

.. list-table::
   :header-rows: 1

   * - Load
     - Chains
   * - scan inputs (SI), flop to flop
     - 2,701
   * - data inputs (D), mostly behind input ports
     - 403
   * - SRAM inputs
     - 181
   * - other
     - 234

(These counts are from r10, whose input ports had a 50 ps minimum delay.)
Each scan input joins its neighbour's output over a short wire, and the
clock gates spread the arrivals of neighbouring flops, so with the 10 ps
hold uncertainty and the flow's 20 ps margin most scan inputs need a
buffer. Each SRAM input needs several, for the model's 50 ps of hold at
every corner.

r10 gave the bank's inputs a minimum delay of 50 ps in place of 0, as a
trial only: 4,032 buffers instead of 5,335, and shift-mode hold then
missed by 24 ps on the inputs, whose shift constraints still said 0.
r11 freed the HB delay cells for repair (the platform bars them with the
other cells under x1 drive): 4,706 buffers, 4,656 of them HB, and setup
after global routing fell from -8 to -46 ps, as the slow cells landed on
paths that also carry late data. r12 lowered the flow's hold margin from 20 to 10 ps: 3,701 buffers, hold
+0.4 ps on the final layout, but setup there fell from -4 to -20 ps (TNS
-152 ps), on the allocator's writes into the meta SRAM, whose inputs the
placement had moved. All three were undone; the HB cells stay barred in
the flow's cell list, and the margin stays at 20 ps, which also covers
the few picoseconds that flat timing of the top has been seen to take
from hold inside a block. A rebuild of r08 after them gave the same
figures to the picosecond.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup after global routing
     - Hold after global routing
   * - r08
     -
     - 5,335
     - -8 ps
     - -1 ps
   * - r10
     - inputs at least 50 ps
     - 4,032
     - -3 ps
     - +20 ps (func), -24 ps (shift)
   * - r11
     - HB delay cells free
     - 4,706
     - -46 ps
     - +1 ps
   * - r12
     - hold margin 10 ps
     - 3,701
     - -9 ps (final -20 ps)
     - +1 ps (final +0.4 ps)
