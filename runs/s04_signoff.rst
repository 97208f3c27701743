s04: the bench run row_search, and the release run of make signoff
==================================================================

s03 left three survivors of the bank's mutant check in the row allocator
(``bank_alloc.sv`` lines 218 and 242). Each is one bit of an unrolled loop,
so it shows only in one allocator state: group 13 passing over a free row in
group 5, and rows 137 and 173 counting as free while an open entry holds
them. The new run ``row_search`` fills the banks with full beats past row
207 and then frees and reopens chosen rows to reach each state. On a
hand-mutated copy of the RTL the reference model stops it::

    ERROR cycle 1875: handle port 0: 0000c698 (bank 0 row 211 slot 0 count 3) opens row 211, the lowest free row was 80
    ERROR cycle 1229: handle port 0: 0000c44c (bank 4 row 137 slot 0 count 3) opens row 137, which is not free (live slots 00000000, open)

Both levels were then signed off again by ``make signoff`` from the same
layouts (bank r15, top t20), which also ran every check of the project:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, s03
     - Mutants caught, s04
     - Verdict
   * - pb_bank
     - 27 of 30
     - 30 of 30
     - ``SIGNOFF PASS``
   * - pb_top
     - 28 of 30
     - 28 of 30
     - ``SIGNOFF PASS``

The top's two survivors are unchanged (``doc/verification.rst`` gives their
reasons). Survivor 2, bank 1's entry 3 holding its row for good, has no run
that reaches it yet.

This record first said that the layouts had not changed since s03. They had:
the new bench run rebuilt the top from synthesis, and s04 reads top setup
+20.0 ps, hold +19.3 ps and 599.7 mW (run record s05 compares them).
