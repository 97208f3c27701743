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
catches all three in s04. The survivors that remain, and those of s03:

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
     - bank 1's write entry 3 always holds its row
     - open. The row that entry 3 last held never frees, which shows only
       when that row is later the lowest free row of bank 1. With full beats
       entries 1 to 3 keep rows 1 to 3 open for the whole run, so no run
       closes entry 3 and then needs its row. A run that does is still to
       be written.
   * - pb_top 7 (s03, s04)
     - the sensor's held codes are marked valid on every sensor cycle
     - no port shows it: the ``clk`` side copies the valid bit only when the
       synchronized flag toggles, which happens on the same count as before
   * - pb_top 100 (s03, s04)
     - bit 27 of event counter 3 stuck at 0
     - the counter must count 2^27 events first, far beyond any simulation
       run, so the counters' carry is checked on the low bits only
