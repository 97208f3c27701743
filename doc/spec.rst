Firecrest-PB specification
==========================

Firecrest-PB is the packet buffer in front of the external deep buffer of one
pipe of a 3.2 Tb/s switch. It is built in ASAP7 at 1.0 GHz as a top level,
``pb_top``, and a hardened bank partition, ``pb_bank``, placed eight times.
What is seen at the block's ports and registers is specified in the interface
document (Firecrest-PB interface); this document gives the design behind it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_BANKS``
     - 8
     - banks in ``pb_top``, 6 to 8 allowed
   * - ``RD0_SPLIT``
     - 3
     - first bank of read port 0's east chain (1 to ``NUM_BANKS`` - 1),
       3/8 of ``NUM_BANKS`` rounded by default
   * - ``RD1_SPLIT``
     - 6
     - first bank of read port 1's east chain (1 to ``NUM_BANKS`` - 1),
       3/4 of ``NUM_BANKS`` rounded by default
   * - rows
     - 256
     - rows of a bank, 128 bytes each
   * - slots
     - 8
     - 16-byte slots in a row; slot column *c* lives in SRAM *c*
   * - open rows
     - 4
     - rows of a bank that take new fragments
   * - handle queue
     - 16
     - handles buffered per handle port

Pipeline
--------

Each entry names the register loaded at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write
     - Read
   * - 0
     - port register
     - port register, same-bank compare for the readies
   * - 1
     - parity check, length, bank choice, beat to the strip registers
     - bank decode, same-bank hold
   * - 2
     - slot meta and length beside each strip register, write bus to the bank
       input register
     - request bus to the bank input register
   * - 3
     - allocation, alignment, SRAM write, write result register
     - column address, SRAM read
   * - 4
     - handle build
     - rotate, parity check, bank output register
   * - 5
     - handle on the port (head of an empty queue)
     - crossbar register
   * - 6
     -
     - read port register
   * - 7
     -
     - beat on the read port

A request held by a same-bank pair enters the bank one cycle late, so its
beat is on the read port in cycle 8.

Bank partition
--------------

Ports
~~~~~

Every input of ``pb_bank`` goes straight into a register, and every output
comes from a register, so every placement of the bank sees the same budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the bank's four scan chains; ``scan_out`` is 0 in the RTL
   * - ``bw_valid``
     - in
     - 1
     - a write of one fragment
   * - ``bw_data``
     - in
     - 512
     - four slot lanes of 128 bits, lane *k* in bits 128k+127:128k
   * - ``bw_meta``
     - in
     - 32
     - four meta bytes, lane *k* in bits 8k+7:8k (see `Slot meta byte`_)
   * - ``bw_len``
     - in
     - 2
     - slots of the fragment minus one
   * - ``ba_valid``
     - out
     - 1
     - write result, one cycle after the write is in the input register
   * - ``ba_row``, ``ba_slot``
     - out
     - 8, 3
     - where the fragment was stored
   * - ``br_valid``
     - in
     - 1
     - a read
   * - ``br_row``, ``br_slot``, ``br_len``
     - in
     - 8, 3, 2
     - the handle's row, slot and count minus one
   * - ``bd_valid``
     - out
     - 1
     - read beat, two cycles after the read is in the input register
   * - ``bd_data``
     - out
     - 552
     - the rebuilt beat in the beat format
   * - ``bd_parity_error``
     - out
     - 1
     - a good read with at least one slot whose parity does not match
   * - ``bd_bad_handle``
     - out
     - 1
     - the read found a slot not live
   * - ``bs_free_rows``
     - out
     - 9
     - free rows, registered
   * - ``bs_eligible``
     - out
     - 1
     - at least four free rows, registered

The top never sends a write and a read to one bank in the same cycle. Both
kinds access the SRAMs in the cycle after the input register, so reads and
writes never meet on an SRAM port.

Slot meta byte
~~~~~~~~~~~~~~

Each slot has one byte in the 256x64 meta SRAM, at byte lane ``slot`` of word
``row``. The top builds the four lane bytes of a write in cycle 2, beside each
strip register of the write bus (see `Write buses and crossbar links`_).

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Meaning
   * - 0
     - occupied
     - 1 for every slot of a fragment
   * - 1
     - first
     - the beat's sop
   * - 2
     - last
     - the beat's eop
   * - 6:3
     - bytes
     - bytes in this slot minus one
   * - 7
     - parity
     - even parity of the slot's 128 data bits, inverted when the beat came
       with an ingress parity error

Allocation
~~~~~~~~~~

``bank_alloc`` keeps an 8-bit live-slot mask for every row in flops, and four
open-row entries, each with a valid bit, its row number, its tail (the first
free slot) and its 64-bit meta word. A row is free when its mask is zero and
no open entry holds it. The free-row count includes the row held in the
free-row register.

A write of L slots (L = ``bw_len`` + 1) is placed in one cycle as follows.

1. Among the valid entries whose tail is at most 8 − L, take the one with the
   largest tail (least free room); on a tie, the lowest entry number.
2. If none fits, open a new row from the free-row register at slot 0. It goes
   into the lowest invalid entry, or else replaces the entry with the largest
   tail (on a tie, the lowest entry number), which is closed. A closed row
   whose mask is zero is freed.
3. The fragment takes slots tail to tail + L − 1, those bits are set in the
   row's mask, the tail advances by L, and the lane meta bytes are merged into
   the entry's meta word. A new entry's meta word starts at zero.
4. The merged meta word is written whole to the meta SRAM, because the SRAM
   has no write mask. That is why only open rows take fragments.

The free-row register holds the lowest-numbered free row, found a cycle
earlier. It is loaded every cycle from the free rows as they stand at the
start of the cycle, so in the cycle after a row is opened it may still name
that row. Reset loads it with row 0.

A new row keeps at least four free slots after its first fragment,
and every fragment fits in four, so two writes in a row never both open a
row, and the one-cycle-old free row is always still free when it is used.

A read clears its slots from the mask if every one of them is live. It then
frees the row if the mask becomes zero and no open entry holds the row. An
open row whose mask becomes zero stays open and is freed when it is closed.
A read that finds a slot not live changes no state.

Reset clears every mask and invalidates every entry, so all 256 rows are free
after it.

The eligible flag drops while fewer than four rows are free. The flag and
``bs_free_rows`` are registers loaded with the free-row count that each cycle's
operation leaves, and reset sets the flag and a count of 256. A write steered
on a flag is allocated five cycles after the allocation that the flag
reflects (one cycle in the bank's flag register, one in the top's snapshot,
one for the ready, then cycles 1 and 2 of the write), so at most six writes
reach a bank after its last eligible flag. Two successive writes never both
open a row, so at most three of the six open one, and four rows of reserve
leave one row to spare. The reserve would still hold with two more cycles of
flag delay. The protocol model checks a staler flag, loaded from the count at
the start of the cycle, with one write more in the window, and finds no row
to spare there. Rows must also number at least the open entries plus the
reserve (256 is far above 4 + 4), or a drained bank whose rows are all held
open would stay ineligible.

Top level
---------

Steering
~~~~~~~~

The write readies and the steer use one snapshot of the eligible flags. Both
readies are high only while at least four banks are eligible; with exactly
three one port at a time is ready, alternating; with two or fewer neither is.
In cycle 1 the steer gives the two beats two different eligible banks that
no read of cycle 1 uses, and prefers the banks with more free rows. Two reads
take at most two banks, so with four eligible banks two remain for the writes.

Read issue
~~~~~~~~~~

In cycle 0 the bank fields of the two requests at the pins are compared, and
both request readies of cycle 1 are low if both requests are taken and name
one bank. In cycle 1 port 0's request goes to its bank and port 1's is held;
the held request goes in cycle 2, when no new request can meet it.

Egress crossbar
~~~~~~~~~~~~~~~

Each read port's bus is an AND-OR chain in two halves, the banks west of the
port and those east of it, each ending in its own register beside the port.
Every bank's beat passes exactly one crossbar register, and the read port
register ORs the two halves. The east half starts at bank ``RD0_SPLIT`` or
``RD1_SPLIT``, and each half must hold a bank, so elaboration stops on a
split outside 1 to ``NUM_BANKS`` - 1. A request for a bank that the build
lacks reaches no bank: a flag that runs beside the read valid gives its
bad-handle beat at the read port register.

Sensor crossing
~~~~~~~~~~~~~~~

The sensor side (``sens_clk``) captures both codes on every edge. A 4-bit
sample counter copies the captured codes and a code-valid bit into a holding
register every sixteen cycles, and toggles a flag. A sensor-side alive bit is
0 in ``sens_rst_n`` and 1 after it.

The ``clk`` side brings the flag and the alive bit through ``pb_sync``. These
synchronizers and the flag's edge-detect register are not cleared by
``rst_n``: they follow the flag during reset, so releasing ``rst_n`` makes no
false flag edge, and only a real toggle loads the held codes. On a flag edge
the ``clk`` copy loads the held codes and valid bit. ``rst_n`` clears the
copy's valid bit, and the valid bit is held clear while the synchronized alive
bit is 0, so a code frozen by ``sens_rst_n`` is never shown as valid.

The held codes change only on the sensor edge that toggles the flag, and the
``clk`` side loads them at least two ``clk`` cycles after it sees that toggle,
so the data crossing is qualified by the synchronized flag and never torn.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` cannot reach some 7,000 top registers and eight bank pins across a
695 um die in one cycle (the first top placement missed by 359 ps there). It
is registered once beside its west-edge pin (``reset_pin_n``) and once more
beside each group of loads: each bank's ``rst_n`` pin with its write tap and
crossbar links (``bank_reset_n[b]``), each write port, each crossbar half and
read port, the handle return, the read issue, the register port and the
sensor interface. The top's logic thus enters and leaves reset two edges
after the pin, and a bank one edge later still, because the bank registers
its own ``rst_n`` port. The ready registers leave reset with the top's logic,
and a write taken in the first ready cycle reaches its bank two cycles later,
when the bank has left reset too. The interface document states the timing
at the ports. The sensor flag synchronizers take no reset, as above.

Write buses and crossbar links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each write port loads its beat into two strip registers at the end of
cycle 1: the 512 data bits, the parity and the parity mismatch of each of
the four lanes, which the port's own check works out beside its pins, and
sop, eop and mty, 528 bits in all. The west copy
(``u_write_bus.g_strip[p].west_beat``) serves banks 0 to 3 and the east copy
(``east_beat``) banks 4 to 7, each behind its own clock gate, which is
enabled when the port took a beat. In cycle 2 each copy builds its own lane
meta bytes and slot count from those bits and drives the taps of its four
banks. A beat thus crosses the strip in two cycles. Cycle 1 carries it from
the port register to both copies, and cycle 2 carries one copy's word to at
most four banks.

We split the bus for the 833 ps grade. Timed at 833 ps on the layouts of
release 1.1, the single-cycle bus took up to 745 ps in the top alone from the
port's beat register to banks 0 and 7 at the ends of the 707 um strip, which
missed the cycle by about 55 ps with the bank's side and overran the top's
input budget by up to 78 ps. Building the lane bytes in cycle 1, after the
parity check of the whole beat, missed by 97 ps. The lane parities and
mismatches still come from cycle 1, since a check of the whole beat in
cycle 2 would leave only about 20 ps for the wires to the banks. The copies
cost about 1,020 flops (four of 528 bits in place of two 546-bit beat
registers). The port keeps its parity check in cycle 1 for the ingress
parity counter, and a 2-bit slot count register for the handle return, so
the counters and the handles keep their cycles.

Each bank takes one of the two buses of its half through its own tap
(``pb_write_tap``), a 2:1 select with its own select register, so that the
select's fanout of about 550 multiplexers stays under that bank. Each half of
each read chain is built from one link per bank (``pb_xbar_link``): the link
ORs its bank's beat, masked by its own select registers, into the word that
arrives from the farther bank and passes one 554-bit word on. Synthesis keeps
every tap and link as a unit. Without that it merged up to three banks' words
into one AND-OR cell, so two words crossed the strip where the plan has one,
and global routing overflowed. With one word a chain, a vertical cut of the
strip crosses the two read chains and, depending on where the strip registers
are placed, two to four write words of about 550 bits (a raw beat on its way
to a copy, or a copy's word on its way to the taps), so 2,200 to 3,300 wires.

Event counters
~~~~~~~~~~~~~~

Every event that the register port counts is registered beside its source
and counted a cycle later, so that no single-cycle path crosses the strip
into the counters. The interface document gives the counting cycles.

Floorplan
---------

Top
~~~

The die is 706.968 by 361.53 um (1.96:1), with a core of 704.808 by
359.37 um. The eight banks (80 by 260 um each) stand in a row along the north
edge of the core, banks 0 to 3 west and 4 to 7 east of a sensor column of
52.19 um, with channels of 2.08 um between neighbouring banks. The bank
origins lie on a 0.144 um step, so that the banks' M3 and M5 pins meet the
top's tracks. The strip below the bank row is 99.37 um tall and holds all
top logic but the sensor interface.

The sensor (24 by 30 um) sits at the north end of the column. Its keep-out,
the sensor and its 5 um halo, is 34 by 40 um at (336.472, 320.45) to
(370.472, 360.45). It holds no cells (a placement blockage) and no signal
wires but the sensor's own (routing blockages on M1 to M7 over the halo ring,
leaving a gap to the south-edge pins). The column below the keep-out holds a
30 um band for the sensor interface, and the rest of it is blocked, because
the placer otherwise filled it with crossbar cells whose wires could leave it
only over the banks.

The size follows from the area at the specification's 53%. The first routed
layouts of both levels (bank run r14, top run t15 at a 692.82 by 345.33 um
core) hold 134,190 um2 flat, counting every bank instance:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - 72 SRAMs (64 of 16.72 x 84 um, 8 of 16.72 x 42 um)
     - 95,504.6
   * - sensor
     - 720.0
   * - bank cells and taps, 8 x 3,599.6
     - 28,796.8
   * - top cells and taps
     - 9,167.4
   * - total
     - 134,188.8

At 53% that asks for a core of 253,190 um2. The bank row fixes the width at
about 705 um (8 x 80 + 6 x 2.08 + a sensor column of about 52 um), so the
core is 359.37 um tall (1,331 rows), and the strip takes the 99.37 um that the
260 um banks leave. The routed layout of that outline holds 52.9% (top run
t17, ``make check-targets``).

This outline, 255,590 um2 of die, is the one frozen with the RTL, and the
top's limits hold it as a goal of at most 256,000 um2. The final layouts hold
less than they were sized for: 51.7% flat in the clean rebuild s05
(``make check-targets``), because the bank port budgets of the section Bank
port budgets took about 3,300 hold buffers out of each bank and 13,600 out of
the top. Release 1.1 took out another 3,100 a bank and 8,100 at the top (run
record h01) and holds 50.7% flat (run h8). The outline was not shrunk
again, since both lie within the target's band of 50 to 56%.

South-edge pins follow the neighbour's order, west to east: ``wr0_``,
``rd0_``, ``wr1_``, ``rd1_``, ``hd0_``, ``hd1_``, ``rq0_``, ``rq1_``, each bus
with bit 0 westmost and then its valid and ready. ``clk`` stands between the
``rd0_`` and ``wr1_`` groups, near the middle of the edge, with four empty
pitches on either side. The register port, ``rst_n`` and scan are on the west
edge, and ``sens_clk`` and ``sens_rst_n`` on the north edge at the sensor
column.

Bank
~~~~

A bank is 80 by 260 um. Its eight data SRAMs stand in two tiers of four at the
north (2 x 84 um plus 0.24 um between the tiers). In each tier a mirrored (MY)
SRAM faces an unmirrored (R0) one across a corridor of 6 um, so that every
SRAM's pins face a corridor, and the two inner SRAMs abut. Four SRAMs of
16.72 um and two corridors give 78.9 um of the core width. The corridor rows
run to one site short of the SRAM edges, a tap stands in every corridor row,
and the per-column write data and read gates are placed there. The meta SRAM
and the allocator fill the south band with the port registers beside the
south-edge pins. SRAMs are placed R0 or MY only, and each SRAM edge lies
60 nm or more from a row boundary, which the router needs.

Size
~~~~

The plan started from an estimate of about 26,000 cells a bank and 17,000 at
the top, 225,000 in all. A bank synthesizes to half its estimate. The top
comes to 1.7 times its estimate, because the two 552-bit write buses and the
4,096-bit crossbar pass through registered taps and links along the strip
(7,875 flops at the top since the strip registers of release 1.2, 3,559 in
a bank). Layout then adds hold buffers, repeaters, port buffers and the
clock trees (run records s05, h01 and g02).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized (g03)
     - Routed logic cells (g03)
   * - ``pb_bank``, each
     - about 26,000
     - 13,152
     - 18,199
   * - ``pb_top``
     - about 17,000
     - 31,508
     - 58,544
   * - flat, eight banks
     - about 225,000
     - 136,724
     - 204,136

Eight banks is the top of the accepted range of 6 to 8. Both write ports
stay ready while four banks are eligible (section Steering), so with eight
banks four can run short of free rows before a write port waits, and with six
only two can. Eight banks also give the most buffer, 256 KB. The design is
still under the estimate at synthesis (136,724 cells against 225,000).
Nothing was added to reach a size and no function was cut.

Clocks and modes
----------------

``clk`` enters at a south-edge pin near the middle of the strip, and its tree
runs both ways along the strip to the strip's registers and to each bank's
clock pin at the middle of its south edge. Until release 1.2 the pin stood on
the west edge. From the middle the tree is 64 ps shorter at SS, so every
port path pays about 6 ps less in early and late derates. The banks' own trees sit behind those pins, so the top
tree reaches the bank pins about one bank insertion delay earlier than its
own registers. ``sens_clk`` enters at the north edge of the sensor column and
runs down the column's margins beside the keep-out.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``sens_clk``
     - ``scan_en``
   * - ``func``
     - 1.0 ns
     - 20 ns
     - 0
   * - ``shift``
     - 5.0 ns
     - 20 ns
     - 1

Every register is a scan flop. Each bank has four ``clk`` chains, and the top
eight ``clk`` chains and one ``sens_clk`` chain, each of at most 1,200 flops.
The ASAP7 scan flop has only an inverted output, so the chains invert. Every
clock gate is the ASAP7 ICG with its test enable on ``scan_en``.

In ``func`` the top's constraints give the paths from ``scan_in`` and to
``scan_out`` the five ``clk`` cycles of a shift. ``make scan-paths`` proves
on the routed netlists of both levels that this is safe: ``scan_in`` reaches
only scan inputs, every scan enable of a flop or clock gate comes from the
``scan_en`` port alone, and ``scan_out`` is driven only from flops. With
``scan_en`` low no flop takes its scan input, and ``scan_out`` carries data
only in ``shift`` (see the interface).

Bank port budgets
-----------------

Every bank input goes straight into a register and every output comes from
one, so the budgets split the cycle between the top's strip wires and the
bank's wire from its pin to that register, counted from the mean clock
arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top at 1.0 GHz
     - Bank at 1.0 GHz
     - Top at 833 ps
     - Bank at 833 ps
     - Inputs held after the mean arrival
   * - inputs (``bw_``, ``br_``, ``rst_n``, ``scan_in``)
     - 800 ps
     - 200 ps
     - 650 ps
     - 183 ps
     - 30 ps
   * - ``bw_valid``
     - 400 ps
     - 600 ps
     - 400 ps
     - 433 ps
     - 30 ps
   * - outputs (``ba_``, ``bd_``, ``bs_``, ``scan_out``)
     - 700 ps
     - 300 ps
     - 583 ps
     - 250 ps
     -

The shares come from flat timing of the first whole sign-off's layouts (top
run t15 with bank run r13, ``make flat-timing``). The plan gave the top
700 ps on both sides, reckoning a buffered 600 um write bus at under 400 ps.
The top took up to 802 ps to bank 0's ``bw_data`` from the port register at
the far end of the strip (the register's clock behind its gate, 95 ps
clock-to-output, five repeaters of about 80 ps and the tap's 2:1 select),
while the bank's side of that path took about 170 ps, 60 ps of it in two hold
buffers for an input that could change right at the mean arrival. Outputs
used at most 247 ps in the bank. The inputs are now held for 30 ps, which the
top's launch and wires give with room (hold across the bank pins was at least
47 ps flat at FF), so the bank needs fewer hold buffers, and the top gets 80%
of the cycle on inputs. The budgets are the same for every bank, and flat
timing checks the use of each side in all eight placements. In the layouts
of release 1.1 (run h8) the top takes at most 745 ps of an input's 800 ps
(bank 7, ``bw_data``), the bank at most 257 ps of an output's 300 ps, and
every input arrives at least 50.9 ps after the mean arrival at FF.

A bank's timing view asks of each input only what the bank's own wire needs,
which is less than the budget wherever that wire is short. The top's layout
flow therefore reads a copy of the view whose input checks are the budgets
(``scripts/budget_view.py``): setup at 183 ps (``bw_valid`` 433 ps) and hold
at 30 ps from the bank's mean clock arrival, which the bank's abstract stage
writes for each corner. Sign-off and the hand-off keep the bank's own views.
Held to those alone, the top took 807 ps of an input's 800 ps and delivered
an input 26.4 ps after the mean arrival (run h2).

One pin differs: ``bw_valid`` enables the clock gate of the input data
register, and the tree clocks that gate about 150 ps ahead of the registers'
mean arrival, so the top drives it within 400 ps from its tap register beside
the bank (700 ps before release 1.2).

At 833 ps (the 1.2 GHz grade) the budgets were derived again from run
record g01. The write bus now starts at the strip registers, at most four
banks away, so the top's part of an input falls to 650 ps, which leaves the
bank 183 ps for its wire from the pin to the register, 17 ps less than at
1.0 GHz. ``bw_valid`` comes from the tap register beside the bank, so the top
needs little of the cycle for it, and 400 ps leaves the clock gate its setup
at its early clock at either grade. Outputs keep 70% for the top. The write result to the
handle queue head (``ba_``) is an output of this kind: it leaves the bank
in cycle 4 and the handle is due on the port in cycle 5, so it takes no
stage, and its bank side keeps 250 ps like the crossbar's ``bd_``. The
other 1.0 GHz budgets stay as they were, so the slower grade has the room. The
budget views of the top's flow carry the budgets at 833 ps, and flat timing
checks both grades in all eight placements.

Layout margins
--------------

The layout flow repairs timing with its own extraction, so each level keeps
a margin over sign-off's 30 ps setup and 10 ps hold uncertainty. The margins
come from timing every endpoint of the same routed layout twice, once with
the flow's parasitics and once with sign-off's (``make hold-margin``, on the
layouts of 1.0.1). The difference is the flow's view minus sign-off's, in
ps, over the endpoints with less than 60 ps of slack:

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Endpoints
     - 1st percentile
     - Median
     - 99th percentile
     - Largest
   * - hold at FF
     - ``pb_bank``
     - 4,831
     - -0.7
     - +0.5
     - +2.3
     - +6.8
   * - hold at FF
     - ``pb_top``
     - 10,903
     - -1.0
     - +1.0
     - +5.4
     - +10.1
   * - setup at SS
     - ``pb_bank``
     - 572
     - -1.9
     - -0.5
     - 0.0
     - 0.0
   * - setup at SS
     - ``pb_top``
     - 53
     - -7.0
     - -2.5
     - +2.8
     - +4.2

A positive figure is slack that the flow sees and sign-off does not. The
largest ones sit at endpoints with plenty of slack (SRAM data inputs with
55 ps in the bank, scan inputs behind the write beats with 29 ps at the
top). The hold margin covers the 99th percentile: 5 ps in the bank and 6 ps
at the top. Three more things were checked before taking so little:

- Flat timing takes nothing from a bank's own hold. Inside every placement
  the bank's worst hold equals its sign-off figure (19.7 ps in 1.0.1, 5.0 ps
  in 1.1).
- The routed repair is the flow's last change to the cells, on its own
  extraction, and only fill follows it. Global-route estimates, on which the
  earlier repairs work, differ from the routed figures by -28 to +16 ps in
  the bank and more at the top, so they set no margin. The routed repair
  mends what they missed.
- The flow's extraction reads the top's clock wires about 4.5% faster than
  sign-off's. Paths from a bank's outputs to the crossbar registers show
  that in full, since the bank's own tree lies in its view: in run h4, with
  a margin of 5 ps, the worst of them kept 5.7 ps in the flow and 0.8 ps in
  sign-off. With 6 ps it keeps 1.8 ps (run h7).

Setup took the floors of release 1.1: the bank's worst slack at SS had to
stay at least 10 ps, the top's 15 ps and flat timing's 14.1 ps. The bank's
margin is the floor and 2 ps for the flow's extraction. The top's adds the
7 ps that the bank views hide from flat timing on the write paths into the
far banks to its floor. Both levels ended far above them (27.5 and 70.3 ps).

Since release 1.2 the flow times the 1.2 GHz grade (833 ps), where setup
must stay at least 0 ps at each level and flat, and the 1.0 GHz grade then
has 167 ps more on every path between registers. ``make hold-margin`` was
run again on the layouts of release 1.2 (run g03):

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Endpoints
     - 1st percentile
     - Median
     - 99th percentile
     - Largest
   * - hold at FF
     - ``pb_bank``
     - 4,916
     - -0.6
     - +0.3
     - +2.3
     - +5.9
   * - hold at FF
     - ``pb_top``
     - 13,394
     - -0.5
     - +1.0
     - +6.4
     - +14.6
   * - setup at SS
     - ``pb_bank``
     - 579
     - -7.2
     - +1.4
     - +2.3
     - +2.7
   * - setup at SS
     - ``pb_top``
     - 76
     - +1.1
     - +3.4
     - +8.6
     - +9.1

Both levels were timed at 833 ps against the sign-off of the 1.2 GHz grade,
since at 1.0 GHz the top has no setup endpoint under 60 ps. The bank's hold margin
of 5 ps still covers its 99th percentile. For setup at 833 ps the bank needs
at least the 2.7 ps that the flow reads more than sign-off, and keeps
12 ps: with 6 ps the timing-driven placement moved the logic so that global
routing overflowed M5 under the new corridor straps (run record g02).
At the top the flow reads hold up to 14.6 ps above sign-off, at port
inputs, where sign-off found -9.3 ps on the first routed top at 833 ps
(design review GR5). The repairs after the tree and on global routes keep
6 ps, about the 99th percentile, and the routed repair, the last change to
the cells, pads to 16 ps, which covers the largest difference. For setup
the flow reads up to 9.1 ps more than sign-off, so the top's 22 ps keep
sign-off above 0 ps at 833 ps with about 13 ps to spare; run g03 ends at
+22.3 ps.

Since release 1.2.2 a routed ECO stage follows the routed repair at both
levels (``make LEVEL=pb_top eco``). The routed repair times both corners in
one session on the layout tool's own extraction, and its port budgets
refer to one register picked for both corners on the clock tree stage's
tree; sign-off picks one for each corner on the routed tree. On the top of
run g05 the repair read the register port's hold at FF 7.2 ps above
sign-off's figure, 2.0 ps of it from the later reference register. The
ECO stage extracts the routed level as sign-off does and times each mode
in OpenROAD with the mode's own SDC, one corner loaded and the parasitics
read first, as sign-off does; its figures equal sign-off's (-0.172 ps of
hold at FF and +20.065 ps of setup at SS on the top before the ECO, +5.458
and +12.584 ps in the bank). Where hold at FF is under 2 ps the layout
tool repairs that mode on the same SPEF and the SDC as it applies, and
routes the edits, one mode at a time; every mode is then timed at FF and
SS again on a new extraction (``reports/eco.tsv``). The 2 ps cover the
layout tool's timer against sign-off's on the same parasitics (0.002 ps
at ``reg_addr[2]``) and the routes of the edits. On the top of release
1.2.2 it upsized the hold buffers of ``reg_addr[2]``, ``reg_addr[1]`` and
``reg_req`` (-0.17, +0.22 and +0.34 ps); hold at FF is then +3.1 ps, and
the worst setup at 833 ps +17.3 ps at the register port, against +20.1 ps
at ``hd0_ready`` before (run record g06). The bank had no hold end under
2 ps, and its layout stayed as it was.

The two levels meet at the bank inputs through the budget views above, so
neither level's hold margin enters the other's. 1.0.1 gave the top 25 ps of
extra hold uncertainty at the bank clock pins instead, sized on the bank's
margin, and left 4.9 ps of the input hold budget at its worst pin. With
budget views the top delivers every input at least 50.9 ps after the mean
arrival, against 30 ps, because the flow adds the derates on the clock paths
that the budget leaves out.

Power
-----

The static IR-drop limit of 2% is shared between the levels: 0.5% in the
bank, which is fed over its M6 straps, and 1.5% at the top. The bank row draws
about 2.3 W/mm2 (34.5 mW of SRAM in each bank, at 4 mW for each 256x128 and
2.5 mW for each 256x64, plus its logic), so the top's bumps stand about 40 um
apart for each rail (135 for ``VDD`` and 152 for ``VSS``), and sign-off takes
the bump sites as the supplies' sources. M8 and M9 carry straps 4 um apart,
so that every 16 um bump pad covers straps of its own net. ``VDD_SENSOR`` is
the sensor's own 0.7 V net, fed from two bumps above the sensor column and
taking the place of ``VDD`` in the mesh over the keep-out, and the sensor's
1 mW is its load.

At 1.2 GHz the SRAMs take 4.8 mW for each 256x128 and 3.0 mW for each
256x64, and every cell's switching rises with the clock, so the block draws
about a fifth more. The grids were sized for that power where the drop maps
of the 1.0 GHz layouts showed it (run record g02). In the bank, the rows in
each SRAM corridor end at SRAMs on both sides and are fed only from the
corridor's straps, so each corridor has three M5 pairs, one near either
edge and one in the middle. At the top, the port and hold buffers in the
strip's south rows draw the most, so the M5 pairs stand 5.4 um apart, half
the pitch of M6 and M7, and the M7 straps over the banks stand 2.7 um apart.
The bumps did not move.

Sensor views
------------

The sensor's sheet gives its size, clock and code timing. What it leaves open
was chosen as below and stands in its LEF and Liberty views.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 24 x 30 um, signal pins on M5 along the south edge at 0.96 um
       pitch, ``clk`` in the middle
   * - supply pins
     - seven M6 stripes of 0.544 um, ``VSS`` and ``VDD_SENSOR`` alternating
   * - obstructions
     - M1 to M5 over the whole body
   * - ``clk`` pin
     - 1.0 fF, 100 ps maximum transition, 16 ns minimum period, 7 ns
       minimum pulse width
   * - code clock-to-output
     - 3,000 ps slow (the sheet's figure), 2,000 ps typical, 1,400 ps fast
   * - code drive
     - 3.2, 2.0 and 1.3 ps/fF, 40 fF maximum load
