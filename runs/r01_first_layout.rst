r01: first layout of the bank
=============================

The bank's RTL was synthesized and taken to global routing with the first
floorplan: two tiers of four data SRAMs at the north, the meta SRAM below
the west column, pins in groups along the south edge. Synthesis gave
12,810 cells (12,797 logic cells, 3,559 registers, 262 clock gates) and
2,189 um2 of standard cells, so the south band is far from full.

Placement met the clock with ideal clocks (46 ps of slack at the slow
corner). After the tree, the constraints were read again with the ports
counted from the tree's mean arrival, and global routing ended 41 ps short::

    wns max -41.40
    Startpoint: bw_data[42] (input port clocked by clk)
    Endpoint: write_data[42]$_DFF_P_
    rebuffer9586/Y (BUFx2_ASAP7_75t_R)   26.39 fF   215.63 ps slew

The input registers had been pulled north toward the SRAM corridors,
because their port paths had 270 ps to spare before the tree. Behind the
tree the same paths carried a long wire, a weak buffer and 40 ps of skew
against the mean arrival. The port registers have to stay beside the
pins, as every bank placement must see the same budgets.

Global routing overflowed by 2,366 tracks on 2,235 gcell edges, all with
free tracks, the worst at the lower tier's south edge (138% of what
detailed routing can fill). M3 and M5 carried 62% and 60% of their
capacity, the horizontal layers 20 to 43%: every wire of the bank runs
north and south, and above the south band only M5 and the corridors'
M3 are free.

The clock tree report of the flow (4_cts_final.rpt) read -255 ps, because
it is written before the hook that reads the constraints again. The hook
now writes its own report (4_cts_timing.rpt).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
   * - global placement
     - -52 ps
     - -52 ps
   * - detailed placement
     - +46 ps
     - 0
   * - global routing
     - -41 ps
     - -91 ps
