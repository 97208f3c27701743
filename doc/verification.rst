Verification
============

The top-level testbench (``tb/pb_top_tb.sv``) drives both write ports, the
request ports, the handle return, the register port and the sensor, and
checks every port against the reference model (``tb/pb_ref_pkg.sv``), which
was written from the specification and the interface. The bank has no bench
of its own: sign-off tests it through the top, as ``g_bank[0]`` to
``g_bank[7]``. Every run passes in Verilator and in the four-state simulator
(``make sim``), and sign-off runs them on the RTL and on the netlists of both
levels.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - sustained traffic on all four ports, which measures the two beats in
       and two out per cycle and the read latency, and gives the activity
       for power
   * - ``random`` (seeds 1 and 2)
     - mixed random traffic, lengths and stalls
   * - ``fill``
     - the buffer near full, with writes held off by the free-row count
   * - ``pairs``
     - request pairs to one bank, and to far and near banks
   * - ``row_search``
     - full beats until the banks fill past row 207, then rows freed and
       reopened so that the allocator must pass over held rows and pick a
       lower free group
   * - ``bad_handles``
     - handles never issued, read twice or stale after a reset
   * - ``registers``
     - every register and unmapped addresses, during traffic
   * - ``resets`` (and with a random start state)
     - each reset alone and together, in mid-traffic, and an access in the
       first cycle after each reset
   * - ``sensor``
     - code transfers between the clocks, and sensor resets around them

The four-state reset check (``tb/reset_check_tb.sv``, ``make reset-check``)
starts the top from unknown values and checks that no control output is
unknown once ``rst_n`` has been applied for its minimum length.

Other bank counts, scan shift and SENSOR across reset
-----------------------------------------------------

Sign-off's bench may not set a parameter, and its files are locked, so
three benches run beside it (``make port-runs``, in Verilator with
assertions on and in the four-state simulator).

``tb/pb_builds_tb.sv`` builds the top with 6, 7 and 8 banks. It fills every
bank, reads each bank alone on each read port and in pairs on both ports,
and sends requests naming every bank that the build lacks, alone and beside
a read of another bank. Every beat is compared with the rebuild rules, and
the counters are read at the end.

``tb/pb_shift_tb.sv`` runs checked traffic on the eight-bank top, stops
every valid with beats still stored, shifts for 300 cycles at 200 MHz with
random scan inputs, applies the power-up reset and runs checked traffic
again, with the design's assertions on from the first reset to the end.
Shift loads every gated register, and the allocator's row masks, for
example, no longer agree afterwards. The design's assertions are therefore
off from a cycle with ``scan_en`` high until ``rst_n`` has been low in a
cycle without it. The write taps and crossbar links, which synthesis keeps
as units, keep the ``rst_n`` pin as their enable. Their checks read only
selects from registers without a clock gate, which shift does not disturb.

``tb/pb_sensor_reset_tb.sv`` reads ``SENSOR`` every third cycle after three
resets: the power-up one of both resets, ``rst_n`` alone 20 ns after a
copy, and ``rst_n`` alone over a copy, each released at least 20 ns after a
copy. Since ``rst_n`` clears the ``SENSOR`` copy (interface, Resets), every
read from the release to the next copy must be 00000000, and the first read
with bit 31 set must hold the codes of the first copy after the release.
The bench requires at least 40 reads of 0 in each window (``make port-runs``, seed 1, gives 69 to 75)
and, before each ``rst_n`` alone, a valid read whose temperature and
voltage codes are both other than 0. Its Verilator run starts from a random
state (``+verilator+rand+reset+2``), and the four-state run from an unknown
one.

Sign-off's bench checks the ``SENSOR`` codes only in reads with bit 31 set,
so a code that ``rst_n`` leaves in place passes all of its runs, and
``pb_sensor_reset_tb`` is the test of that clear. ``make
sensor-reset-fault`` (in ``make ci``) runs it on a copy of the RTL in
``build/mutant_runs`` whose line 87 of ``pb_sensor_if.sv``, the clear of
``sensor_temp``, is an empty statement: in Verilator from a random start
and from zeros, and in the four-state simulator. It passes only when all
three runs fail. The copy reads 00000347 after the power-up reset from the
random start, 000000db after the ``rst_n`` that follows a copy from zeros,
and 00000Xxx after the power-up reset in the four-state simulator. With a
copy whose line still clears the code, all three runs pass and the target
fails.

Counter carries
---------------

The event counters are 32 bits wide, and no run can count 2^27 events, so
the runs above check the carry on the low bits only. The run
``counter_carry`` starts the counters near each carry instead. Before every
step the testbench deposits a value into all eight counter registers
(``dut.u_regs.counter[n]``) between two ``clk`` edges, while the register
port is idle, and the reference model restarts each counter at that value in
the next cycle. The values are 2^k - 2 for k from 5 to 31 and then
2^32 - 2. Traffic runs on all ports, with parity errors, held request pairs
and two reads of free rows per step, and every counter is read through the
register port after each deposit. Each counter therefore carries into bit k
and finally wraps through zero, and the run ends with clears of the wrapped
counters.

The deposit exists only in the testbench. The RTL has no load path for the
counters, and the run is compiled only with the define ``PB_BENCH_DEPOSIT``,
which includes ``tb/pb_top_deposit.svh``. It is not among the design file's
runs, because sign-off's bench may not reach inside the design and its
mutant netlist is flattened, so that ``u_regs.counter`` does not exist
there. ``make counter-carry`` builds it and runs it in Verilator (about
90 s to build, under a second to run) and in the four-state simulator.

Coverage and mutants
--------------------

Sign-off measures coverage and runs its mutants on each level. No place in
the RTL switches coverage off.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught (all / control)
     - Run
   * - pb_bank
     - 100% (223)
     - 100% (40)
     - 30 of 30 / 20 of 20
     - s04
   * - pb_top
     - 100% (574)
     - 99.4% (172 of 173)
     - 28 of 30 / 19 of 20
     - s04

The top's one uncovered branch is the ``else`` of
``int'(word) < NUM_BANKS`` in ``pb_regs.sv``: with eight banks every value of
the 3-bit word is a bank, so it cannot be reached.

The bank's three survivors of s03 led to the run ``row_search``, which
catches all three in s04. The survivors of the top that remain after s04
are answered by the run ``counter_carry`` or by proofs, listed below.
Sign-off's own count stays as in the table: its runs cannot deposit, and it
does not read these proofs.

.. list-table::
   :header-rows: 1

   * - Level, survivor
     - Mutation
     - Outcome
   * - pb_bank 9 (s03)
     - group 13's first-group flag ignores group 5
     - caught by ``row_search`` (on a copy of the RTL: ``opens row 211, the
       lowest free row was 80``)
   * - pb_bank 26, 27 (s03)
     - rows 137 and 173 count as free while an entry holds them
     - caught by ``row_search`` (``opens row 137, which is not free``)
   * - pb_top 2 (s03, s04)
     - row 7 of bank 1 counts as held while write entry 3 has not opened a
       row since ``rst_n`` and its row register holds 7
     - no port can show it, proved by ``make alloc-proof``
   * - pb_top 7 (s03, s04)
     - the sensor's held codes are marked valid on every sensor cycle
     - no port can show it at the specified clocks, proved by
       ``make sensor-proof``
   * - pb_top 100 (s03, s04)
     - bit 27 of event counter 3 (``RD1_BEATS``) stuck at 0
     - caught by ``counter_carry`` (``make counter-carry``)

Mutated copies
~~~~~~~~~~~~~~

``make mutant-copy MUTANT=N`` copies ``rtl/`` to ``build/mutant_runs`` with
the one line of survivor 2, 7 or 100 changed, checks first that the line
still reads as the mutation expects, and runs every run of the design file
and ``counter_carry`` on the copy in Verilator. The target passes when a run
fails, that is when the bench catches the copy. The copy of survivor 2
changes the line in every bank, which makes it no weaker.

.. list-table::
   :header-rows: 1

   * - Survivor
     - On the RTL
     - On the mutated copy
   * - 2
     - every run passes
     - every run passes, the target fails
   * - 7
     - every run passes
     - every run passes, the target fails
   * - 100
     - every run passes, ``counter_carry`` included
     - the eleven runs of the design file pass, ``counter_carry`` fails:
       ``register read of cycle 1045: register 13 read 0000000f, expected
       0800000f``

Survivor 2
~~~~~~~~~~

The mutation makes row 7 count as held whenever entry 3's row register
holds 7 and entry 3 is not valid. An entry, once it has opened a row, stays
valid until ``rst_n``: when its row is closed, it takes the new row in the
same cycle. Entry 3 is therefore invalid only between a reset and the
fourth row that opens after it, and its row register then still holds the
row from before the reset, for example row 7. In that time only entries
0 to 2 hold rows, and only their rows can have live slots, so one of rows 0
to 3 is always free. The lowest free row is then at most 3, and row 7's held
bit never decides it. A run that closes entry 3's row and later needs
that row would therefore not show the mutant, and none has been added.

``make alloc-proof`` proves this with SBY (``abc pdr``) on ``bank_alloc``:
while entry 3 is not valid, one of rows 0 to 6 is free
(``tb/bank_alloc_property.sv``, bound into the module). The proof starts
from any state with two edges of ``reset_n``, keeps ``scan_en`` low and
never sends a write and a read in one cycle, which the top never does (the
interface states it, and the allocator's own assertion checks it in every
run). The row clock gates are read as enables of their flops, to keep the
proof on one clock. It passes in about 45 s. Because the mutation differs
from the RTL only in row 7's held bit while entry 3 is not valid, and row 7
can only be the lowest free row when rows 0 to 6 are all taken, the mutant
and the RTL follow the same states from reset, in every bank. The equivalence checker
gave no answer on the mutant and the RTL of ``bank_alloc`` within its
budget (18 minutes), and a direct SBY comparison of the two had not
finished after 20 minutes.

Survivor 7
~~~~~~~~~~

The mutation sets the held valid bit on every sensor cycle out of reset
instead of at the first copy. The ``clk`` side reads that bit only when the
synchronized flag changes. After ``sens_rst_n`` the flag first changes at
the first copy, when both versions hold 1. The only other change is the
reset itself (the flag falls from 1 to 0), and it reaches the ``clk`` side
together with the cleared alive bit, which clears ``SENSOR`` bit 31 in
both versions. A difference needs a ``clk`` edge to miss the whole sensor
reset, so that the flag is seen to fall while the alive bit still reads 1.
With ``sens_rst_n`` held for its two ``sens_clk`` cycles (40 ns) and
``clk`` at 1.0 GHz or 200 MHz that cannot happen, so no run can show it.

``make sensor-proof`` compares the sensor interface of the RTL with a
synthesized copy that carries the mutation, in the equivalence checker. The
harness (``tb/pb_sensor_if_harness.sv``) drives ``sens_clk`` as ``clk``
gated by a free input, with sensor edges at least two ``clk`` edges apart,
and both resets, the codes and the gating change freely after a common
reset of 8 cycles. All three outputs are equivalent (exit code 0). Where the
sensor edges may fall on consecutive ``clk`` edges, or where the two clocks
are left free, the checker reports a difference, so the proof rests on the
clock ratio.

Survivor 100
~~~~~~~~~~~~

``counter_carry`` catches the copy with bit 27 of counter 3 stuck at 0 at
the first read after the deposit of 2^27 - 2 (cycle 1045), where the
counter reads 0x0000000F instead of 0x0800000F. On the RTL it passes, and
every counter carried in each of the 28 steps except
``READ_PARITY_ERRORS``, which carried in 27.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was seen to fail on a wrong input. ``counter_carry`` fails on
the copy of survivor 100, as above. ``make sensor-proof`` with a copy whose
line clears the held valid bit instead reports that the designs differ
(exit code 1). ``make alloc-proof`` with the property narrowed to rows 0 to
2 fails with a trace of 8 cycles. ``pb_sensor_reset_tb`` fails on the copy
of ``make sensor-reset-fault``, and the target fails on a copy that still
clears the code, as above. ``make mutant-copy`` stops when the line that it
is to change does not read as expected (as with line 95 of ``pb_regs.sv``
given for line 97).
