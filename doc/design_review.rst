Firecrest-PB design review
==========================

The plan was read against the requirements by reviewers who had no part in
it, and each fault below comes with the case that shows it. The fixes are in
the specification and the interface, and the last column names the testbench
run, assertion or layout run that covers the case. Runs of the testbench are
named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Only banks 6 and 7 are eligible, both write ports are ready and take a
       beat in cycle 0, and the two reads of that cycle go to banks 6 and 7.
       In cycle 1 the steer has no bank for either beat.
     - serious
     - Both write readies are high only while four or more banks are
       eligible, one port at a time with exactly three, neither with two or
       fewer. The steer uses the snapshot that set the readies, and a
       four-row reserve covers the writes in flight.
     - ``fill`` (readies at 2, 3 and 4 eligible banks, reads on the only eligible banks); RTL assertions ``a_write_eligible``, ``a_write_not_read``, ``a_write_banks_differ``
   * - DR2
     - Both requests of cycle 0 name bank 3. Port 1's is held and meets port
       0's next request to bank 3 in cycle 2, loses again, and a stream of
       such pairs delays port 1 without bound.
     - serious
     - Port 1's request is held one cycle and both request readies are low
       in the next cycle, computed from the bank fields at the pins. The
       held beat arrives in cycle 8.
     - ``pairs`` (back-to-back pairs and a pair followed by a legal pair, latency and per-port order); ``a_pair_stops_requests``
   * - DR3
     - With one register halfway along each read bus, port 0 reads far bank
       6 and then near bank 3. Both beats are on the last segment in cycle 6
       and the port shows their OR.
     - serious
     - Each port's bus is split into the banks on either side of the port,
       each half ending in its own register beside the port, so every beat
       passes exactly one crossbar register.
     - ``pairs`` (far and near banks alternating on each port); ``workload``; link assertions of ``pb_xbar_link``
   * - DR4
     - A 4-bit live count per row lets a handle read twice, or read after a
       reset, free a row whose other fragment is still live, or wrap the
       count so that the row is never freed. A later reader gets another
       packet's beat with good parity.
     - serious
     - An 8-bit live-slot mask per row. A read must find all its slots live
       and clears them, otherwise it changes nothing, returns a beat with
       every parity bit set and counts a bad handle.
     - ``bad_handles`` (double read, never-issued and wrapping handles, pre-reset handle in the first cycle after ``rst_n``, rows free or open and empty after draining)
   * - DR5
     - ``sens_rst_n`` alone clears the holding register and the register
       port shows a temperature of 0 as a reading. After ``rst_n`` alone the
       codes read 0 until the next sample.
     - minor
     - A valid bit travels with the codes, cleared by ``sens_rst_n`` on the
       sensor side and by ``rst_n`` on the ``clk`` side, and is shown in
       ``SENSOR`` bit 31.
     - ``resets`` and ``sensor`` (``SENSOR`` during and after each reset alone and both)
   * - DR6
     - Corridors of 5 um lose their rows to macro halos and get no taps, so
       the per-column logic moves to the south band and about 2,080 wires
       cross the lower tier's south edge on about 1,900 tracks.
     - serious
     - Corridors of about 6 um with rows to the SRAM edges and a tap in
       every corridor row, placed by the floorplan script. The per-column
       selects sit in the corridors.
     - bank layout runs r05 to r08 (routed with no violation) and ``scripts/check_floorplan.tcl`` in CI
   * - DR7
     - The bank row draws about 2.3 W/mm2, and a top with bumps 50 um apart
       would read about 1.9% of drop against a 1.0% share.
     - serious
     - The 2% is shared as 0.5% in the bank and 1.5% at the top, with bumps
       about 40 um apart for each rail, taken as the supplies' sources.
     - the ``ir`` check of sign-off at both levels (the bank passes at 0.5%; the top is listed in the sign-off record)
   * - DR8
     - With 6 um channels and a 44 um sensor column the bank row is 720 um
       wide, and a 2:1 core of 720 by 355 um holds only 48 to 51% of cells
       and macros.
     - serious
     - Channels of 2 um, a 40 um sensor column and the main clock from the
       west edge. The first estimate becomes about 690 by 345 um.
     - ``scripts/check_floorplan.tcl`` on the placed top, and the first top placement record
   * - DR9
     - ``rst_n`` alone frees every row, and a new write is given the same
       location as a handle still held by the queue manager. The old handle
       passes the live-slot check and reads the new packet's beat, whose own
       read is then rejected as a bad handle.
     - serious
     - The interface states that the queue manager discards every handle at
       ``rst_n`` and reads each handle once, and that the live-slot check
       catches a stale handle only until its slots are reused.
     - ``bad_handles`` (a stale handle equal to a new one reads the new beat)
   * - DR10
     - ``sens_rst_n`` clears the flag. After an even number of copies the
       flag is already 0, no edge reaches the ``clk`` side, and the last
       codes stay valid through the reset and about 320 ns after it.
     - serious
     - A sensor-side alive bit, 0 in ``sens_rst_n``, crosses through its own
       synchronizer, and the ``clk`` copy's valid bit is held clear while it
       is 0.
     - ``sensor`` (``sens_rst_n`` after two and after three copies)
   * - DR11
     - ``rst_n`` clears the flag synchronizer. When the sensor flag has long
       been 1, releasing ``rst_n`` makes a false edge, and a copy landing on
       that load can be torn and marked valid.
     - serious
     - The flag synchronizer and its edge-detect register are not reset by
       ``rst_n`` and follow the flag through reset, so only a real toggle
       loads the codes. Power-up holds ``rst_n`` long enough for them to
       settle.
     - ``sensor`` (``rst_n`` released with the flag long 1, and ``rst_n`` in each cycle around a transfer)
   * - DR12
     - Synthesis joins up to three banks' words of a read chain into one
       AND-OR cell, so two words cross the strip where the plan has one, and
       global routing of the top overflows by 290,000 tracks.
     - serious
     - Each chain link and each write tap is a module of its own, kept as a
       unit by synthesis and placed at its bank.
     - top placement runs after the change (global-route overflow)
   * - DR13
     - ``rst_n`` reaches some 7,000 top registers and eight bank pins in one
       cycle, 359 ps short at the slow corner.
     - serious
     - Two reset register stages, stated at the ports in the interface.
     - ``resets``, ``make reset-check``, top placement timing
   * - DR14
     - With the two reset stages, the readies stay high in the cycle after
       the first stage has reset the port, so a beat is taken into a port in
       reset and lost.
     - serious
     - The ready and handle-valid registers take the first reset stage and
       fall at edge E+1.
     - ``resets`` (readies and handle valids checked at E+1; the check
       fails on the old ready logic)
   * - DR15
     - A handle offered in the cycle after ``rst_n`` is asserted is taken,
       and the reset frees its row, so it later reads a new beat.
     - serious
     - The interface has the queue manager discard every handle taken before
       edge F+2 of a reset, and the handle valids fall at E+1.
     - ``bad_handles``, ``resets``
   * - DR16
     - A never-issued handle whose slots are all live reads as a good beat
       and clears them (protocol model counterexample).
     - minor
     - None in the design: the live-slot mask cannot tell owners apart. The
       interface states the outcome.
     - ``bad_handles`` (a read across a read and a live fragment)
   * - DR17
     - The reserve of four rows was said to have no margin, and a later
       change to the steering could exceed it unseen.
     - minor
     - Recounted from the allocator's flag timing: six writes, at most three
       new rows, one row to spare. The specification gives the count.
     - protocol model ``alloc_pipeline``; ``fill``; allocator assertion on
       the free-row register

The hold buffer work of release 1.1 was checked against the budgets in the
same way before it started (HR1 to HR5). HR6 and HR7 cover the changes to
the constraints and the scan structure that the work made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HR1
     - The bank's flow repaired setup to 0 ps, so its +15.0 ps was spare
       slack of one layout. A lower hold margin once took 16 ps of setup on
       the allocator's writes into the meta SRAM, which would leave the bank
       under a floor of 10 ps. The top repaired to 15 ps while the bank views
       hide about 7 ps from flat timing.
     - serious
     - Each level's setup margin aims at its floor: 12 ps in the bank, 22 ps
       at the top (specification, section Layout margins). Every hold step
       was judged at global route under them.
     - setup WNS at SS of both levels and of ``make flat-timing`` in the
       release 1.1 record
   * - HR2
     - The top added 25 ps of hold uncertainty at the bank clock pins, sized
       on the bank's 20 ps margin, and flat timing had 4.9 ps to spare. A
       bank margin of 15 ps with a top margin of 5 ps fails the input hold
       budget while both levels pass sign-off.
     - serious
     - The top's flow times every bank input against its budget through a
       budget view of the bank, so the extra uncertainty is gone and neither
       level's margin enters the other's.
     - ``make flat-timing``, input hold budget in all eight placements
   * - HR3
     - Sign-off credits back the trunk that launch and capture share, so a
       new clock entry cannot shorten what a crossbar register behind a bank
       beat pays. The south edge's middle falls inside ``wr1_data``.
     - serious
     - The clock pin stays. The port paths, which pay the derates on the
       whole tree, get a faster tree of LVT buffers. The bank's insertion
       delay against the top's branch was not changed (see the run record).
     - the breakdown's split by class and the clock latency at SS and FF in
       the run record
   * - HR4
     - The release run was to be made on the commit that ends the work, but
       its record can only be committed after it.
     - serious
     - The run is made on the commit with the final scripts and the renewed
       ``runs/signoff.csv``; only the run record and the README follow it.
     - the release run record with its commit and both DEF sums
   * - HR5
     - The scan stitch runs before the tree exists, so links within one
       clock gate that cross leaves keep their skew.
     - serious
     - The stitch groups flops by clock gate at global placement, and each
       gate's run is ordered by tree leaf after the tree, before hold repair,
       keeping chain lengths and ports.
     - links across leaves counted in the run record; ``make scan-shift``;
       ``make check-handoff-scan``
   * - HR6
     - A budget view asks for 30 ps of hold at every bank input where the
       bank's own view asks for less, so the top could add buffers that the
       bank never needed, and a wrong insertion delay in it would move every
       budget.
     - minor
     - The insertion delay is the bank's mean clock arrival, written by its
       abstract stage for each corner from the same layout as its views.
       Flat timing checks both sides of every budget.
     - ``make flat-timing``; the breakdown's class of bank pins
   * - HR7
     - A scan chain reordered after the tree could end on a synchronizer's
       first stage, lose or repeat a flop, or keep a buffer that no longer
       drives anything.
     - minor
     - The reorder keeps the last flop of each chain, checks that every
       chain holds the same flops, and removes buffers left without load.
     - ``make scan-shift``; ``make check-handoff-scan``
