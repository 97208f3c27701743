r06 and r07: SRAM edges and detailed routing
============================================

The 34 violations of r05 were all at SRAM edges::

    Metal Spacing  u_data_sram_5 / u_data_sram_6  (39.980, 91.200) - (39.994, 175.200) M1 to M4
    Corner Spacing u_data_sram_1 / u_data_sram_6  (39.980, 175.200) M1 to M4
    Metal Spacing  net _03688_ / u_data_sram_4    (17.236, 175.200) - (17.260, 175.248) M4
    Lef58EolKeepOut VSS / u_data_sram_0           (17.260, 259.200) M2

The inner SRAMs of each tier stood 14 nm apart, closer than the
obstructions may, and the tiers touched, so the pins at the end of one
SRAM met the next tier's corner. The top rail of a corridor ended on the
corner of an upper SRAM. In r06 the inner SRAMs abut, the tiers stand
0.24 um apart, and the floorplan moves each SRAM down, one M4 track at a
time, until both of its horizontal edges lie 60 nm or more from a row
boundary. That left 1,244 violations of one kind: the inner SRAMs now stood
on the site grid, and the rails of the corridor rows, which ran to the
SRAM's side, overlapped it by 1 nm::

    Short  net:VDD inst:u_data_sram_5.u_macro  (23.273, 90.981) - (23.275, 90.999) M2

In r07 the rows stop one site (54 nm) short of each SRAM, and detailed
routing closed with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Violations after detailed routing
   * - r05
     - first floorplan
     - 34
   * - r06
     - inner SRAMs abut, tiers apart, edges clear of rails
     - 1,244
   * - r07
     - rows one site short of the SRAMs
     - 0

Against the functional constraints, r07 read -37 ps after detailed
placement (ideal clocks; SRAM reads into the beat register), +4 ps after
the tree and -3 ps after global routing, where only the write clock
gate's enable missed. Hold read -3 ps after global routing.
