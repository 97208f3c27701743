Protocol models of the bank
===========================

The handle and row protocol of a bank is checked with two small Murphi models
before ``bank_alloc`` is written. ``model/handles.m`` follows the messages of
one bank: writes, the handles they return, reads of those handles and reset.
``model/alloc_pipeline.m`` follows the allocator cycle by cycle with all of
its tables, as the Allocation section of the specification describes it. Both
are explicit-state models checked with rumur, and both are small enough that
every reachable state is visited.

Running them
------------

``make -C model`` builds and checks both models and fails when either finds
an error, runs past five minutes or cannot be built. The verifiers use two
threads, and their C sources, binaries and logs go to ``build/model/``. A
failing run leaves its counterexample in the log named on the ``FAIL`` line.

``make -C model mutants`` builds sixteen broken variants, each made from a
committed model by one ``sed`` edit, and passes only if every one fails with
the error it is meant to provoke. This shows that every check of the models
can fail. The variants exist only in ``build/model/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (2 threads)
   * - ``handles``
     - 2 rows, 1 open entry, reserve 1, 2 write ports
     - 1,717,440
     - 134 s
   * - ``alloc_pipeline``
     - 4 rows, 2 open entries, reserve 2, window 2
     - 2,749,734
     - 98 s
   * - ``alloc_pipeline.full_reserve``
     - 5 rows, 1 open entry, reserve 4, window 6
     - 86,368
     - 3 s

Message model
-------------

Two write ports send fragments of one to four slots to one bank. The bank
takes a write while it is eligible and the port's handle queue has room,
stores it, and puts its handle on that queue. The queue manager takes handles
from both queues into its own store and reads them back. A reset may come at
any time while handles are in flight and drops all of them. Each write carries
a data bit, and the read returns the bits stored in the handle's slots.

We check the following.

- Ownership. Every live slot is named by exactly one handle held in a queue
  or by the queue manager, and no held handle names a slot that is not live.
  A write never lands on a live slot.
- Data. A read of an issued handle is good and returns the data written for
  that handle.
- Order. Each port's handles arrive in the order of its writes.
- Bad handles. In every state, every handle with a slot that is not live
  (read before, kept over a reset, or never issued) reads as bad and changes
  no live slot. A slot read while its row is open stays retired until the row
  is closed, so a second read of a handle is caught for at least that long.
- Deadlock. From every state the queue manager can drain the bank and make
  it eligible again. A bank that can take no write and has nothing to read is
  reported as a deadlock.

The size is the smallest at which both writers meet in one row, a row is
closed with live fragments, freed by its last read and opened again, and a
reset catches handles in both queues and in the queue manager. One handle in
each queue and one held by the queue manager give three live fragments at
most. With three rows, two open entries or two held handles the model grows
past ten million states and five minutes, so two open entries are left to
the pipeline model.

Pipeline model
--------------

Every rule is one clock cycle of the bank, which takes one write, one read or
nothing. The model keeps the tables of ``bank_alloc``: the live-slot mask of
every row, a free bit per row, the open-row entries with valid bit, row, tail
and meta word, the free-row register and the eligible flag, and also the meta
SRAM. A write follows the four steps of the specification. The free-row
register and the eligible flag are loaded at the end of every cycle from the
free rows at its start. After the flag falls, the top may still send up to
``WINDOW`` writes, at any later time.

We check the following.

- The free-row register names a free row whenever a write uses it, so two
  writes in a row never both open a row.
- A write allowed by the flag, or within the window after it falls, always
  finds room.
- A row is free exactly when its mask is zero and no open entry holds it, and
  no two open entries hold one row.
- No slot at or beyond an open row's tail is live, so a write never lands on
  a live slot.
- The meta SRAM holds the byte written with every live slot, although every
  write stores the whole word of its row.
- Nothing deadlocks: a bank whose rows are all held by open entries with no
  live slot, and which is not eligible, is reported.

The reserve must cover every write from the last cycle that still had enough
free rows: the write of that cycle, the write of the next cycle while the
flag register still shows the old value, and the writes of the window. At
most every other one opens a row. With the specification's reserve of 4 and
window of 6 that is 8 writes and at most 4 new rows, so the reserve is exactly
enough. The two-entry run scales this to a reserve of 2 and a window of 2,
which leaves the same zero margin. The specification's own figures are run
with one open entry, since two entries with six rows do not finish in five
minutes.

Decisions
---------

The specification left these points open. The models take the choices below,
and the RTL should follow them.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the models
   * - tie on the largest tail when an entry is replaced
     - the lowest entry number, as for the fit in step 1
   * - when the free-row register is loaded
     - every cycle, from the free rows at the start of the cycle, so the row
       opened in a cycle can still be named in the next one
   * - free-row register with no free row
     - a valid bit, cleared when no row is free
   * - source of the eligible flag
     - the free rows at the start of the cycle, the same as the free-row
       register, and not the registered ``bs_free_rows``
   * - reset values
     - free-row register valid with row 0, eligible flag set, free count 256
   * - free rows
     - a free bit per row, set when a read empties a row that is not open or
       when an empty row is closed, and cleared when the row is opened
   * - counting the window
     - writes that reach the bank while its flag register reads low, counted
       from the first such cycle and restarted whenever the flag is high
   * - placement in the message model
     - any open row with room or, when none has room, any free row, so the
       specification's choice is one of those checked

Findings
--------

Each counterexample below was found by a variant of a model and becomes a
case of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Outcome
     - Testbench case
   * - A 2-slot fragment is written to slot 0 of a row, and a handle that was
       never issued names slot 0 with count 0 (``handles.forged_live``).
     - All its slots are live, so it reads as good and clears slot 0. The
       real handle then reads as bad. The live-slot mask cannot catch a
       never-issued handle that names only live slots, whether part of one
       fragment or the end of one and the start of the next.
     - Write two beats that share a row, read a handle naming the last slot
       of the first and the first slot of the second, and check the good
       beat, then the two real handles read as bad and counted.
   * - Fragments of 3 and 2 slots fill the start of a row, both are read, the
       row is closed and freed, and a 4-slot fragment opens it again at slot 0
       (``handles.reused_row``).
     - The first handle now names live slots of the new fragment, so a second
       read of it would be good and steal them. This is the limit that the
       interface already states for stale handles.
     - Read a handle twice while its row is still open and again after a
       reset before any write, and check a bad handle each time.
   * - With one more row of reserve than the rows not held by open entries
       (``handles.reserve_above_spare_rows``, ``alloc_pipeline.too_few_rows``).
     - The open rows drain but stay open, since only a write that opens a
       new row closes one, and the bank never becomes eligible again. With
       256 rows, four entries and a reserve of four this cannot happen.
     - Fill one bank until its flag falls, drain it, and check that it is
       eligible again and ``FREE_ROWS`` reads 252 to 256.
   * - One entry, five rows, reserve 4, a window of 7. Fragments of one and
       four slots come one per cycle from reset, so that every second write
       needs a new row (``alloc_pipeline.full_reserve_seventh_write``, and
       ``alloc_pipeline.window_past_reserve`` with two entries).
     - The flag falls after the second opening, and the seventh write after
       that finds no free row. The
       reserve of four has no margin for a seventh write or for a second
       cycle of flag delay.
     - Drive full beats and short eop beats back to back into one bank as
       its flag falls, with an assertion that every write gets a row and a
       handle.
   * - The fit test rejects a fragment that ends exactly at slot 7
       (``alloc_pipeline.opens_twice``).
     - A new row then keeps fewer than four free slots, two 4-slot writes in
       a row both open a row, and the second uses the free-row register that
       still names the row the first one took.
     - Back-to-back full beats to one bank, with an assertion that no two
       open entries hold the same row.
   * - The free-row register is cleared by reset
       (``alloc_pipeline.free_row_cleared_by_reset``).
     - A write in the first cycle that the allocator can take after reset
       finds no free row.
     - A write on both ports in the first cycle after ``rst_n``, which must
       return two handles.

The other variants break one rule each and are caught by the check named in
the Makefile: a tail that does not advance, a bad-handle test of the first
slot only, lost write data, a lost handle order, a reset that keeps the masks,
a read that frees an open row, and a meta word built from the lane bytes
alone. No committed model finds an error.

What the models leave out
-------------------------

The message model has one bank and no timing, so the order of a port's
handles across banks, which rests on the fixed pipeline length, is not
checked there. Its handle queues hold one handle instead of 16, and the queue
manager holds one. Reads take effect when they are sent, so a read that
meets a write in flight is only seen in the pipeline model. Handles that wrap
past slot 7, parity and poisoned beats, the same-bank hold of the read issue
and reads of handles not yet offered are not modelled. Data is one bit per
fragment, and only one live fragment at a time carries a 1.

The pipeline model reads a whole row at once, since a read that leaves live
slots in its row changes nothing that the allocator acts on. Once a row is
closed and its meta bytes are checked, its mask is kept as a single live
slot. A meta byte is one bit, the data SRAMs are left out because the mask
alone decides where a fragment goes, and ``bs_free_rows`` is not modelled.
Reset is the start state only: every allocator register has a constant reset
value, so a reset in mid-traffic leads to that same state. The top's flag
snapshot is replaced by the window, which lets the late writes come at any
time after the flag falls.
