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
     - parity check, length, slot meta, bank choice
     - bank decode, same-bank hold
   * - 2
     - write bus to the bank input register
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
``row``. The top builds the four lane bytes of a write in cycle 1.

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
that row. Reset loads it with row 0. A new row keeps at least four free slots after its first fragment,
and every fragment fits in four, so two writes in a row never both open a
row, and the one-cycle-old free row is always still free when it is used.

A read clears its slots from the mask if every one of them is live. It then
frees the row if the mask becomes zero and no open entry holds the row. An
open row whose mask becomes zero stays open and is freed when it is closed.
A read that finds a slot not live changes no state.

Reset clears every mask and invalidates every entry, so all 256 rows are free
after it.

The eligible flag drops while fewer than four rows are free. The flag and
``bs_free_rows`` are loaded every cycle from the free rows at the start of the
cycle, and reset sets the flag and a count of 256. Between a flag's update
and the allocation of the last write steered on the old flag, at most six
writes reach one bank, and at most every other one opens a row, so four rows
of reserve are enough. The protocol model shows that this leaves no margin:
the reserve covers the write of the last cycle with four free rows, one write
while the flag register still shows the old value, and six more, of which at
most four open a row. A seventh write, or a second cycle of flag delay, would
need a fifth row, so any change to the steering pipeline must recount it.
Rows must also number at least the open entries plus the reserve (256 is far
above 4 + 4), or a drained bank whose rows are all held open would stay
ineligible.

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
register ORs the two halves.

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
