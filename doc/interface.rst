Firecrest-PB interface
======================

Firecrest-PB (``pb_top``) stores 64-byte beats from two write ports in eight
banks and returns each beat on a read port when the queue manager sends back
the 32-bit handle that the write produced. This document gives everything that
can be seen at the block's ports and registers. Cycle numbers count clock
edges of ``clk``: cycle 0 is the cycle in which a port's valid and ready are
both high, and cycle *n* is the *n*-th cycle after it.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every port except
``sens_clk`` and ``sens_rst_n`` is synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock, 1.0 GHz in ``func`` and 200 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the ``clk`` domain
   * - ``sens_clk``
     - in
     - 1
     - sensor clock, 50 MHz, asynchronous to ``clk``
   * - ``sens_rst_n``
     - in
     - 1
     - synchronous reset of the ``sens_clk`` domain
   * - ``wr0_valid``, ``wr1_valid``
     - in
     - 1
     - a write beat is offered
   * - ``wr0_ready``, ``wr1_ready``
     - out
     - 1
     - the port takes the beat in this cycle
   * - ``wr0_data``, ``wr1_data``
     - in
     - 552
     - the beat (see `Beat format`_)
   * - ``hd0_valid``, ``hd1_valid``
     - out
     - 1
     - a handle is offered
   * - ``hd0_ready``, ``hd1_ready``
     - in
     - 1
     - the queue manager takes the handle in this cycle
   * - ``hd0_handle``, ``hd1_handle``
     - out
     - 32
     - handle of a stored beat (see `Handle format`_)
   * - ``rq0_valid``, ``rq1_valid``
     - in
     - 1
     - a read request is offered
   * - ``rq0_ready``, ``rq1_ready``
     - out
     - 1
     - the port takes the request in this cycle
   * - ``rq0_handle``, ``rq1_handle``
     - in
     - 32
     - handle to read
   * - ``rd0_valid``, ``rd1_valid``
     - out
     - 1
     - a read beat is on the port (no ready: the beat is never held)
   * - ``rd0_data``, ``rd1_data``
     - out
     - 552
     - the beat read, in the beat format
   * - ``reg_req``
     - in
     - 1
     - register access strobe, one cycle
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 41
     - scan chain inputs
   * - ``scan_out``
     - out
     - 41
     - scan chain outputs

Write port *n* returns its handles on handle port *n*, in the order of its
writes. Read port *n* returns the beats of read request port *n*, in the order
of its requests.

Beat format
-----------

A beat carries up to 64 bytes. Its 552 bits are laid out as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - data
     - 511:0
     - byte 0 in bits 7:0, byte *k* in bits 8k+7:8k
   * - parity
     - 543:512
     - even parity of each 16-bit data word: bit 512+w covers data 16w+15:16w
   * - sop
     - 544
     - first beat of a packet
   * - eop
     - 545
     - last beat of a packet
   * - mty
     - 551:546
     - empty bytes at the end of an ``eop`` beat

A beat holds ``64 - mty`` bytes when ``eop`` is set and 64 bytes otherwise;
``mty`` is ignored when ``eop`` is clear. The beat is stored as a fragment of
``ceil(bytes / 16)`` slots of 16 bytes, so a beat takes one to four slots.
Slot lane *k* of a beat is bytes 16k to 16k+15.

The ingress parity check covers the data words of the stored slots only (words
0 to 8·count−1). Words beyond them are not stored, and their data and parity
bits are dropped.

Handle format
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - bank
     - 2:0
     - bank, 0 to 7
   * - row
     - 10:3
     - row of the bank, 0 to 255
   * - slot
     - 13:11
     - first slot of the fragment, 0 to 7
   * - count
     - 15:14
     - slots of the fragment minus one
   * - reserved
     - 31:16
     - zero in handles, ignored in requests

A fragment never wraps: ``slot + count`` is at most 7. A request whose
``slot + count`` is above 7 is a bad handle.

Write ports
-----------

A beat is taken when ``wrN_valid`` and ``wrN_ready`` are both high. The
offered data must be held until it is taken. Ready does not wait for valid.

Each ``wrN_ready`` is a register output. Both are high only while at least
four banks are eligible (a bank is eligible while it has four or more free
rows) and while each port's handle queue can take every write that is in
flight on that port. With exactly three eligible banks only one port is ready
in a cycle, and the ports take turns. With two or fewer neither is ready. Both
readies are low while the block is in reset (see `Resets`_).

The block picks a bank for each beat in cycle 1. The two beats of one cycle
go to different banks, and never to a bank that a read of the same cycle uses.
The choice among the allowed banks is free for a user of the block: a
testbench must take the bank from the returned handle. The data is written to
the bank's SRAMs by the end of cycle 3.

Handle ports
------------

The handle of a beat taken in cycle 0 is offered on ``hdN_handle`` in cycle 5
at the earliest, and it is offered only once its data is stored. Each handle
port has a queue of 16 handles. While ``hdN_ready`` is low the handle is held,
the queue fills, and ``wrN_ready`` falls before any handle could be lost. A
full queue holds only its own port's ready low. A handle stays offered,
unchanged, until it is taken.

Read request ports
------------------

A request is taken when ``rqN_valid`` and ``rqN_ready`` are both high. A
request that is not taken may be withdrawn or changed. Its beat appears on
``rdN_data`` with ``rdN_valid`` in cycle 7, or in cycle 8 when it was held
(below). A read beat is never later than cycle 8.

The two requests of one cycle should name different banks. When both name the
same bank, port 0's request goes ahead and port 1's is held for one cycle, so
its beat arrives in cycle 8. In the cycle after such a pair both ``rq0_ready``
and ``rq1_ready`` are low, so the held request never meets a newer one. The
readies are registers computed from the bank fields of the requests at the
pins. Both readies are low while the block is in reset (see `Resets`_) and
high otherwise.

The read ports have no ready: the queue manager issues only requests whose
beats it can take.

Reading a handle
----------------

Each bank keeps, for every row, a mask of the slots that hold fragments not yet
read. A read whose slots are all live returns the stored beat and clears those
slots. The data of the slots of the fragment appear in lanes 0 to count of
the beat, and the lanes beyond are zero. The read beat is rebuilt as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Value on a good read
   * - data
     - the stored bytes, lanes beyond the fragment zero
   * - parity
     - even parity of each word, inverted for every word of a slot whose
       stored parity does not match its data
   * - sop, eop
     - as written
   * - mty
     - as written for an ``eop`` beat (``64 - bytes``), zero otherwise

A beat written with an ingress parity error is stored with the parity of
every stored slot inverted, so it reads back with those slots' word parities
inverted, and it counts as a read parity error when it is read.

A read that finds any slot of its handle not live (a handle read twice, never
issued and naming a slot not live, or issued before ``rst_n``) changes no
state. It returns a beat with data, sop, eop and mty zero and all 32 parity
bits set, and it counts a bad handle. A request naming a bank that the build
lacks is a bad handle. A row is freed when its last live slot is read, unless
it is one of the bank's four open rows, which stay open, empty or not, until a
write closes them. After the buffer drains, every row of a bank is either free
or open with no live slot, and each can take new fragments.

A never-issued handle whose slots are all live, part of one fragment or
spanning two, passes the check: it returns those slots as a good beat (its
sop, eop and mty are not specified) and clears them, and the owners' later
reads are bad handles. Slots of a fragment that such a read leaves stay live
until ``rst_n``, so their row is not freed. The live-slot check catches a
stale handle only while its slots have not been reused. After a reset the same
row and slot are handed out again, and an old handle that equals a new one
reads the new beat. The queue manager must therefore discard every handle that
it took before the cycle that starts at edge F+2 of a reset (see `Resets`_),
and read each handle exactly once. A handle taken in the cycle of edge E still
names a row that the reset frees.

A read that names a slot of a write whose handle has not yet been offered is
not allowed: its outcome is undefined.

Registers
---------

An access starts in the cycle in which ``reg_req`` is high. ``reg_write``,
``reg_addr`` and ``reg_wdata`` are sampled in that cycle. ``reg_ack`` is high
for exactly one cycle, two cycles later, with ``reg_rdata`` for a read. A write
takes effect at the end of the cycle after ``reg_req``. A read returns the
register's value at the end of the cycle after ``reg_req``. A ``reg_req`` that
comes while an access is outstanding (up to and including its ``reg_ack``
cycle) is ignored and gets no ack. While the block is in reset every ``reg_req`` is
ignored. ``reg_rdata`` is zero in every cycle without ``reg_ack``.

Unmapped addresses read as zero, and writes to them or to read-only registers
have no effect. Each access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x50420001
   * - 0x01
     - ``CONFIG``
     - RO
     - bits 3:0 number of banks, bits 15:8 rows per bank minus one (255)
   * - 0x02
     - ``ELIGIBLE``
     - RO
     - bit *b* set while bank *b* is eligible, as the bank operations of the
       cycle before ``reg_req`` left them (a bank that the build lacks reads 0)
   * - 0x08 to 0x0F
     - ``FREE_ROWS0`` to ``FREE_ROWS7``
     - RO
     - bits 8:0 free rows of bank 0 to 7, as the bank operations of the cycle
       before ``reg_req`` left them (256 after reset; a row held open with no
       live slot is not counted, so a drained bank reads 252 to 256; a bank
       that the build lacks reads 0)
   * - 0x10
     - ``WR0_BEATS``
     - RW1C
     - beats taken on write port 0
   * - 0x11
     - ``WR1_BEATS``
     - RW1C
     - beats taken on write port 1
   * - 0x12
     - ``RD0_BEATS``
     - RW1C
     - beats sent on read port 0
   * - 0x13
     - ``RD1_BEATS``
     - RW1C
     - beats sent on read port 1
   * - 0x14
     - ``INGRESS_PARITY_ERRORS``
     - RW1C
     - beats taken with an ingress parity error, both ports
   * - 0x15
     - ``READ_PARITY_ERRORS``
     - RW1C
     - good-handle beats read with at least one slot whose stored parity does
       not match, both ports
   * - 0x16
     - ``BAD_HANDLES``
     - RW1C
     - reads that found a slot not live, both ports
   * - 0x17
     - ``HELD_REQUESTS``
     - RW1C
     - read requests held one cycle because both named one bank
   * - 0x20
     - ``SENSOR``
     - RO
     - bits 9:0 temperature code, bits 19:10 voltage code, bit 31 valid

The counters are 32 bits wide and wrap. A write to a counter clears it,
whatever the data (the name RW1C stands for this). In the cycle in which a
clear takes effect, the counter takes the number of events of that cycle, so
no event is lost. Each event is registered beside its source before it is
counted: write beats are counted in cycle 2, their ingress parity errors in
cycle 3, read beats and their errors in the cycle after the beat is on the
read port, and held requests in cycle 2. All counters are cleared by
``rst_n``.

Sensor codes
------------

The ``pvt_sensor`` black box gives a 10-bit temperature code and a 10-bit
voltage code, valid 3 ns after each rising edge of ``sens_clk``. The sensor
side captures them on every edge and, every sixteen ``sens_clk`` cycles, copies
them with a valid bit into a holding register and toggles a flag. The ``clk``
side synchronizes the flag and loads the held codes on each flag change. The
``SENSOR`` register shows the last loaded codes.

``SENSOR`` bit 31 is clear after ``rst_n`` until the first copy after it, and
clear during ``sens_rst_n`` and until the first copy after it. The first copy
after ``sens_rst_n`` is made on the sixteenth ``sens_clk`` edge that samples
``sens_rst_n`` high and holds the codes captured in the cycle before it. The
codes in a register read are always one copy, never a mix of two.

Resets
------

Both resets are synchronous and active low, and each can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen meanwhile
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register but the sensor flag synchronizer: all
       allocator state (every row free), queues, beats and handles in flight,
       counters, the ``SENSOR`` copy
     - all readies, valids and ``reg_ack`` low; the sensor side runs on
   * - ``sens_rst_n``
     - 2 ``sens_clk`` cycles
     - every ``sens_clk`` register: captured codes, holding register, valid
       bit, flag, sample counter
     - the ``clk`` side runs on, and ``SENSOR`` bit 31 reads 0

After power-up both resets must be asserted together, and ``rst_n`` must stay
asserted for at least 16 ``clk`` cycles after ``sens_rst_n`` has been low for
two ``sens_clk`` edges, so that the flag synchronizer holds a known value.

``rst_n`` reaches the block's registers through two register stages (one
beside the pin, one beside each group of loads), because no single cycle can
carry it across the die. Call E the first clock edge that samples ``rst_n``
low, and F the first edge that samples it high again. The readies and
``hdN_valid`` come from registers that take the first stage, so they are low
from edge E+1. ``rdN_valid`` and ``reg_ack`` are low from edge E+2, and
``reg_req`` is ignored from then on. All of them stay low until F+2. A
transfer taken at edge E+1 (offered in the cycle that starts at edge E) is
dropped with everything else in flight. In the cycle that starts at edge F+2,
``wrN_ready`` and ``rqN_ready`` are high (the write readies as the eligible
banks allow) and a ``reg_req`` is taken.

No port takes a transfer while the logic behind it is in reset. Beats,
handles and requests in flight when the reset reaches the logic are dropped:
no handle or read beat of them appears afterwards.

Scan
----

``scan_en`` selects shift. The 41 chains are numbered as the bits of
``scan_in`` and ``scan_out``: chains 4b to 4b+3 are bank *b*'s, chains 32 to
39 the top's ``clk`` chains, and chain 40 the top's ``sens_clk`` chain. Every
chain holds flops of one clock only, at most 1,200 of them. In ``shift`` mode
``clk`` runs at 200 MHz, and every clock gate is open while ``scan_en`` is
high. While ``scan_en`` is low, ``scan_in`` is not read and ``scan_out``
follows the last flop of its chain, so the tester samples ``scan_out`` only
in shift.
