s05: a clean rebuild of make signoff
====================================

``make signoff`` was run on a fresh clone of commit 2a9990d, in a new folder
with an empty ``HOME``, as a new user would run it. It built both levels from
RTL to GDS and views, ran the sign-off command on each, and then every check
of the project. It took 44 minutes, 33 of them in the top's sign-off (its DRC
alone 19). The sign-off command was version 1.6d. In the clone there was no
locked copy to compare with, so ``lock`` read N/A there. It was run apart in
the working checkout and passed on both levels.

::

    SIGNOFF PASS pb_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  goals        4 of 4 items passed
          die_area_um2 2.5559e+05 (at most 2.56e+05)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pb_bank
     - pb_top
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - setup WNS, worst mode and corner (ps)
     - +15.0 (func, SS)
     - +20.0 (func, SS)
   * - setup TNS (ns)
     - 0
     - 0
   * - hold WNS (ps)
     - +19.7 (FF)
     - +19.3 (FF)
   * - DRC (deck, router)
     - 0, 0
     - 0, 0
   * - LVS opens, shorts
     - 0, 0
     - 0, 0
   * - static drop
     - 0.38% ``VDD``, 0.37% ``VSS``
     - 1.23% ``VDD``, 1.03% ``VSS``, 0.08% ``VDD_SENSOR``
   * - power at the workload, TT (mW)
     - 67.2
     - 599.7
   * - cell area (um2)
     - 3,213.9
     - 8,021.9
   * - die (um)
     - 80 x 260
     - 706.968 x 361.53 (255,590 um2)
   * - mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 99.4%

The project's own checks, in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - clean on both levels (placed utilization 72.6% bank, 68.4% top)
   * - ``check-targets``
     - clean; 51.7% flat, SLVT 0, widest channel 2.08 um, keep-out with no
       cell and no signal wire but the sensor's own
   * - ``scan-shift``
     - ``SCAN PASS``, 4 chains in the bank, 41 at the top (35,323 flops)
   * - ``scan-paths``
     - clean, 41 scan inputs, 37,429 scan enables from the port
   * - ``flat-timing``
     - pass in all four sessions; func SS setup +19.1 ps, FF hold +17.8 ps,
       at least 45.9 ps of the bank input budget left at SS and 4.9 ps of the
       hold budget at FF
   * - ``reset-check``
     - ``RESET CHECK PASS``, 121 cycles

Against the README
------------------

The bank's figures equal those of s03 and s04, and its routed DEF is the same
file byte for byte. The top's routed DEF is the same as that of s04, but
s04 was not the top of s03. s04 rebuilt the top from synthesis, because the
design file, which then counted among the synthesis inputs, gained the bench
run ``row_search``. The rebuilt top has 86 um2 more cell area than t20 and
another placement of its repair buffers, and the record of s04 took its
figures from s03 by mistake. The cause of the difference between t20 and
the rebuilt top was not traced, since t20's databases are gone. The figures
that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (s03, t20)
     - s04 and s05
   * - top setup WNS (ps)
     - +19.3
     - +20.0
   * - top hold WNS (ps)
     - +19.3
     - +19.3 (19.25)
   * - top power (mW)
     - 599.4
     - 599.7
   * - top cell area (um2)
     - 7,936.2
     - 8,021.9
   * - flat setup, func SS (ps)
     - +19.2
     - +19.1
   * - flat hold, func FF (ps)
     - +19.3
     - +17.8
   * - top routed logic cells
     - 64,857
     - 65,937

The README's 64,857 came from the layout flow's own report of t20. The
routed DEF of s04 and s05 holds 65,937, which is also sign-off's placed
count. Synthesis now takes only the design file's RTL list as its input, so
a new bench run no longer rebuilds the layouts.

Cell counts
-----------

``make LEVEL=... cell-kinds`` sorts the routed cells of a level by what added
them. It compares the routed DEF with the synthesized netlist by instance
name, and the names that layout gives its own cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - pb_bank
     - pb_top
   * - synthesized (sign-off's count)
     - 12,918
     - 29,357
   * - removed by layout
     - 382
     - 1,520
   * - kept as synthesized
     - 6,212
     - 11,025
   * - resized
     - 2,765
     - 9,961
   * - swapped to scan flops
     - 3,559
     - 6,851
   * - hold buffers
     - 3,899
     - 15,862
   * - repeaters (repair of slew, load and timing)
     - 3,214
     - 14,950
   * - port buffers
     - 880
     - 2,382
   * - clock tree
     - 394
     - 383
   * - restructured gates
     - 478
     - 2,264
   * - scan output buffers
     - 4
     - 9
   * - tie cells
     - 0
     - 2,250
   * - routed logic cells
     - 21,405
     - 65,937

The flat design holds 237,177 logic cells (eight banks and the top). The
top's tie cells feed 2,216 inputs of the crossbar links whose incoming word
is constant (synthesis keeps each link as a unit, so it cannot fold the
constant into the link's gates), and the constant bits of the handle ports. The script was seen to fail on a routed DEF
with one component line removed (``declares 56358 components and lists
56357``) and, while it was written, on cells of no known kind.

What was not run
----------------

The hand-off views did not exist yet at this commit, so this run built none.
CI was not run on this commit.
