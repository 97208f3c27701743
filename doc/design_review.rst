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

The 1.2 GHz grade was read against the budgets before it started (SG1 to
SG6), and each of its changes to the RTL, the clock or the constraints has a
row of its own (GR1 to GR7). Each RTL change has a path at 833 ps as its
reason, from run record g01.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG1
     - The plan sent only the beat's data through strip registers. The slot
       meta bytes and length depend on the parity check of the whole beat
       (a lane's stored parity is inverted on an ingress error anywhere in
       the beat), so they kept the 1.1 path: up to 745 ps in the top and
       about 110 ps in the bank, about 885 ps with uncertainty against
       833 ps.
     - serious
     - The data, each lane's parity and parity mismatch and the framing bits
       pass two strip registers per port in cycle 1, and the meta bytes and
       length are built beside each strip register in cycle 2 (GR1). The
       port's parity check and counter keep cycle 1.
     - setup at 833 ps on ``bw_meta``, ``bw_len`` into every bank
       (``make flat-timing``, session ``func833-SS``); the ingress parity
       counter in cycle 3 (``registers``); ``make scan-shift`` with chain
       lengths
   * - SG2
     - ``hd_ready`` (500 ps budget): a port path pays 5% derates on the whole
       top tree, about 57 ps at SS on 567.6 ps, and at 833 ps its window
       shrinks by 167 ps. In 1.0.1 its setup and hold slacks added up to a
       few ps at 1.0 GHz.
     - serious
     - The top's tree is measured first, and ``clk`` enters at the south
       edge between the ``rd0_`` and ``wr1_`` groups (GR2). The windows of
       the port groups were measured on the layouts of 1.1 (run record g01);
       the new layouts pass setup at 833 ps and hold at FF on every port, so
       no port path needed an RTL change, ``hd_ready`` included.
     - clock latency at SS and FF; setup at SS and hold at FF of
       ``hd0_ready`` and ``hd1_ready`` at 833 ps in the top's sign-off; the
       window table of run record g01 on the layouts of 1.1
   * - SG3
     - The bank's cycle-4 read path (SRAM clock-to-output 218 ps, 240 ps
       under the 10% SRAM derate, then rotation and parity into the bank
       output register) had no change, and 1.1 showed nowhere near 167 ps of
       slack on it.
     - serious
     - The first step listed every endpoint under 170 ps at 1.0 GHz (run
       record g01): 37 of the read path's endpoints failed, the parity bits
       and the parity error flag. The bank's flow at 833 ps closed them with
       SLVT cells swapped in by repair on that cone (GR4), so the parity
       compare stays in the bank and the read data link keeps its width.
     - setup at 833 ps from the data SRAMs' outputs in the bank's sign-off
       under ``pb_bank_1200``; ``bad_handles`` and the poisoned beats of
       ``fill`` and ``random``
   * - SG4
     - The write result runs from bank 0 to the handle queue head in
       cycle 4, about 600 um, with about 250 ps used in the bank, and the
       handle is due in cycle 5.
     - minor
     - A budget for it in the specification (section Bank port budgets),
       583 ps for the top and 250 ps for the bank at 833 ps; no stage.
     - ``make flat-timing`` at 833 ps, bank output budgets of ``ba_`` in all
       eight placements
   * - SG5
     - The bank flags to the steering must stay a one-cycle crossing: the
       locked testbench allows at most six writes to a bank after its flag
       drops.
     - minor
     - Kept one cycle.
     - the testbench's late-write check
   * - SG6
     - The top's ``VDD`` would read about 1.48% against 1.5% at the grade's
       power, and a 1.2 GHz top configuration pointing at the 1.0 GHz bank
       report would take the banks' power at the wrong clock.
     - minor
     - ``pb_top_1200`` takes the banks' report from ``pb_bank_1200``'s run.
       The drop is checked at the grade's power on the routed top.
     - the ir check under ``pb_top_1200``; the configuration
   * - GR1
     - At 833 ps on 1.1's layouts the write bus from each port's beat
       register through ``pb_write_tap`` to ``bw_data`` takes up to 745 ps
       in the top, to banks 0 and 7 at the ends of the strip, and misses by
       54.1 ps; the lane meta build in cycle 1 misses by 96.7 ps
       (``u_ingress1.port_beat`` to ``beat_meta``).
     - serious
     - The beat registers give way to two strip registers per port, a west
       copy for banks 0 to 3 and an east copy for banks 4 to 7, loaded at
       the end of cycle 1 on the same enable with 528 bits: data, lane
       parities and mismatches, sop, eop and mty. The lane meta bytes and
       slot count are built beside each copy in cycle 2. The port keeps its
       parity check and counter event in cycle 1 and a 2-bit slot count for
       the handle return. The top gains about 1,020 flops.
     - every testbench run in both simulators, unchanged; the ports' figures
       of the ``workload`` run; mutants of the top; equivalence of the
       netlist; flat timing at 833 ps
   * - GR2
     - The top's mean ``clk`` latency at SS was 567.6 ps in 1.1 and 501 ps
       with the bank's faster tree, most of it the bank pins' arrival from
       a pin at the west end of a 707 um strip plus the bank's own insertion
       delay, since the tree balances the top's registers to the banks'.
     - serious
     - ``clk`` moves to the south edge between the ``rd0_`` and ``wr1_``
       groups, near the middle of the strip, which keeps the neighbours'
       order. The interface, the integration notes and the hand-off follow.
       The target of 350 ps is not met; what limits it is in run record g02.
     - clock latency at SS and FF of both levels; the hand-off's pin list
       and LEF check
   * - GR3
     - At 833 ps the bank's inputs can no longer give the top 80% of the
       cycle, and ``bw_valid`` enables a clock gate that the tree clocks
       about 150 ps ahead of the registers.
     - serious
     - The bank's budgets at 833 ps give the top 650 ps on inputs, 400 ps on
       ``bw_valid`` (driven from the tap register beside the bank) and
       583 ps on outputs. At 1.0 GHz ``bw_valid`` takes the same 400 ps
       (700 ps before), and the other budgets stay.
     - ``make flat-timing`` at 833 ps in all eight placements; the bank's
       sign-off under ``pb_bank_1200``
   * - GR4
     - Synthesis with SLVT cells puts them wherever the mapper sees a gain,
       not only on paths that a report shows short of time.
     - minor
     - Synthesis maps to RVT and LVT only, and the layout's repair swaps SLVT
       cells in on the paths that miss at 833 ps. Both levels stay under the
       specification's 28%, and the share is counted by kind of cell.
     - ``make check-targets`` (SLVT share) at each level and flat
   * - GR5
     - On the first routed top at 833 ps, sign-off read the port inputs'
       hold up to 11 ps below the flow's own extraction (``reg_req`` at
       -9.3 ps at FF).
     - serious
     - The top's routed repair pads hold to 16 ps.
     - hold at FF of every port group in the top's sign-off
   * - GR6
     - The bank's first full sign-off at 1.0 GHz read 0.55% of drop on
       ``VSS`` against 0.5%, at clock buffers on row ends beside the SRAMs,
       whose rails are fed from one side only; the grade's power is about a
       fifth higher.
     - serious
     - Each SRAM corridor gets an M5 strap pair near either edge besides
       the one in its middle. Straps at half the pitch everywhere overflowed
       M5 in global routing.
     - the ir check of ``pb_bank`` and ``pb_bank_1200``
   * - GR7
     - The top's first whole sign-off at 1.2 GHz read 1.72% of drop on
       ``VDD`` and 1.61% on ``VSS`` against 1.5%, at the port buffers and
       hold buffers in the strip's south rows under ``wr0_``, and 8.6 mV
       at the bank pins already at 1.0 GHz.
     - serious
     - The top's M5 straps go from 10.8 to 5.4 um apart, which halves the
       rails' run to a strap in the strip (M5 carried 15% of its tracks in
       signals), and the M7 straps over the banks from 5.4 to 2.7 um.
     - the ir check of ``pb_top`` and ``pb_top_1200``

Release 1.2.2 asks what sign-off does not look at. Its analyses and the
changes that they forced have rows of their own (VR1 to VR7), from run
record g05.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - VR1
     - The bank's timing views were written from the layout flow's own
       extraction, while sign-off and the chip read sign-off's. Compared at
       every table point with the routed bank on sign-off's parasitics,
       2,007 arcs at SS (149 at TT, 223 at FF) lay more than 2 ps on the
       optimistic side, up to 8.4 ps, and ``bw_valid``'s hold 3.5 ps short
       at the placements.
     - serious
     - The abstract stage extracts the routed level as sign-off does (the
       kit's rules, sign-off's via resistances, OpenROAD's extractor), and
       its SPEF equals sign-off's but for the date line. The views are
       written from it with a gate's inputs taken one by one. The top was
       built again on the new views and signed off at both grades.
     - ``make check-handoff`` (bank arcs, parts writer and extraction);
       the top's sign-off under ``pb_top`` and ``pb_top_1200``
   * - VR2
     - The arc check compared each model arc at one point (no input slew,
       the first load), and judged a difference over 2 ps without its
       sense. At the last load index (92.16 fF) 82 ``rd0_data`` late arcs
       read up to 6.1 ps early. Where a driver sits right at its port,
       sign-off's timer stops counting the wire's shielding once the load
       passes 1,000 times the capacitance before the wire's first resistor
       (82.4 fF for ``rd0_data[201]``), and the model writer does not.
     - serious
     - The check times every index point of every arc's tables and the
       slews and loads of the eight bank placements, and calls an arc
       optimistic or pessimistic by its kind. An optimistic arc over the
       budget fails even with a pending row. The top's models and the
       bank's views state a max_capacitance of 46.08 fF on every output,
       and the table points above it are counted and not compared.
     - ``make check-handoff`` (arcs of both levels); seen to fail on an
       interior table value and on a fast-view early arc 3 ps later
   * - VR3
     - Sign-off's SPEF grounds coupling capacitance under 0.1 fF, and every
       timing figure counts coupling as grounded, so no figure includes a
       neighbour switching. The strip's long parallel buses are where this
       moves a path most.
     - serious
     - ``make coupling-bound`` extracts each level with no coupling
       threshold and times it with every coupling capacitance doubled on
       late paths and removed on early ones. Launch and capture branches
       of the clock take opposite factors, and the common path's
       pessimism is still removed.
     - ``make coupling-bound`` in ``make signoff``
   * - VR4
     - A bound that the factors did not reach, or a SPEF without coupling,
       would give sign-off's figures and read as a pass.
     - minor
     - The target fails where the factor-1 session differs from sign-off,
       where the factor of 2 moves no delay, and on a SPEF without coupling
       or a missing report section.
     - seen to fail on each of these (run record g05)
   * - VR5
     - SS, TT and FF share one nominal extraction, so ``corners`` passing
       reads like RC corners that the kit does not have.
     - minor
     - The integration notes and the README say so, with the three SPEFs'
       sums, and say that the coupling bound does not stand in for RC
       corners.
     - the integration notes, section What sign-off does not check
   * - VR6
     - Sign-off writes the grid's currents but judges only the drop, and
       the kit states no current density limit.
     - minor
     - ``make grid-currents`` gives the largest current per um of width and
       per cut, for the chip team to hold against its foundry's limits.
     - ``make grid-currents`` in ``make signoff``
   * - VR7
     - The top built on the new bank views read the register port's input
       hold at FF 2.4 ps short in sign-off (``reg_addr[7]``, g05b), where
       the routed repair had padded it to its 16 ps margin on the layout
       tool's own extraction.
     - serious
     - The routed repair pads port inputs to 20 ps. ``reg_addr[2]`` then
       stayed 0.17 ps short (g05c): the repair read it at +7.0 ps and added
       no buffer, since the register port's setup at 833 ps is inside its
       setup margin. Its port budgets refer to a register picked for both
       corners at the clock tree stage, 2.0 ps later at FF than sign-off's
       pick. A routed ECO stage now times each mode at one corner with its
       own SDC on sign-off's extraction in OpenROAD, as sign-off does, and
       the layout tool mends hold under 2 ps on those references: three
       upsized hold buffers; hold +3.1 ps, setup at 833 ps +17.3 ps (g06).
       Its first version timed in the layout tool, whose copy of the helper
       picks other registers, and padded ``reg_addr[2]`` with a buffer
       that took 11 ps of setup. OpenROAD then read the stage's first SPEF
       with '/' as divider, which left nets with '/' in their names
       unannotated (hold at FF 4.2 ps short at crossbar registers that
       sign-off passes); the extraction now declares '|'.
     - ``reports/eco.tsv`` of each level; the slack check of ``pb_top`` and
       ``pb_top_1200`` (g06)

Release 1.2.3 mends three defects found at the ports (PR1 to PR3). None of
them changes the eight-bank netlist: both levels synthesize to the netlists
of 1.2.2 byte for byte, and ``make synth-equivalence`` proves each equal to
1.2.2's register by register.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - A top built with six banks read wrong beats on ``rd1`` from banks 0
       to 4. ``RD1_SPLIT`` stayed 6, so read port 1's east half held no
       bank, its register loaded past the end of the chain, and the west
       chain ended at a link that nothing read.
     - serious
     - Both splits default to 3/8 and 3/4 of ``NUM_BANKS``, rounded (3 and
       6 for eight banks), and elaboration stops on a split outside 1 to
       ``NUM_BANKS`` - 1. The specification's Parameters table names both.
     - ``make port-runs`` (``pb_builds_tb`` with 6, 7 and 8 banks)
   * - PR2
     - A request naming a bank that the build lacks reached no bank and
       returned a zero beat with even parity, and ``BAD_HANDLES`` did not
       count it.
     - serious
     - A flag beside the read valid, built only below eight banks, gives
       the bad-handle beat at the read port register, which counts it.
     - ``make port-runs`` (requests naming banks 6 and 7)
   * - PR3
     - In shift every clock gate is open and gated registers load their
       next values, so the allocator's assertion stopped an RTL simulation
       of shift, and again between shift and the next ``rst_n``.
     - minor
     - The units' check enable is low from a cycle with ``scan_en`` high
       until ``rst_n`` has been low in a cycle without it. The write taps
       and crossbar links keep the ``rst_n`` pin as theirs, since synthesis
       keeps them as units and a flag on their ports would stay in the
       netlist, and their checks read only selects from ungated registers.
     - ``make port-runs`` (``pb_shift_tb``, assertions on)
