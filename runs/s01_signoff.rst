s01: first whole sign-off of both levels
========================================

Both levels were built from RTL to GDS with ``make LEVEL=pb_bank abstract``
and ``make LEVEL=pb_top finish`` (bank run r13 with the repair after routing,
top run t15 with the handle queues' late ``hd_ready`` select) and signed off
with ``signoff run``, the bank first.

Bank
----

The bank is open only on fast-corner hold at four port inputs::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.002217 ns (at least 0), bw_data[480] to write_data[480]$_DFF_P_/D; 4 of 8558 endpoints miss
    PASS  ir, drc, lvs, routing, power, gatesim, equiv, rtl, crossings, coverage, mutants, sdc, clocks
    SIGNOFF OPEN pb_bank

Two earlier runs decided the last fixes. The first missed setup by 4.4 ps on
``bw_valid`` into the input clock gate, whose clock arrives about 180 ps ahead
of the registers' mean arrival that the budget counts from, so the top now
drives ``bw_valid`` within 600 ps. The second missed hold at the fast corner
on 36 port inputs by up to 2.6 ps, because the flow's hold repair ran before
routing. A repair on extracted parasitics after detailed routing took that
to 4 endpoints and 2.2 ps, where it stops at its round limit.

.. list-table::
   :header-rows: 1

   * - Bank run
     - Setup (ps)
     - Hold (ps)
     - Failing ends
   * - before the ``bw_valid`` budget
     - -4.4
     - +1.4
     - 1
   * - ``bw_valid`` at 600 ps
     - +34.4
     - -2.6
     - 36
   * - repair after routing
     - +34.1
     - -2.2
     - 4

Top
---

Slack (setup +5.3 ps, hold +14.3 ps), clocks, electrical, gate-level
simulation, equivalence, crossings, power (608 mW on the workload), DRC,
LVS and routing pass at the top, in 41 minutes on ten threads, most of it
DRC. Setup, which t14 missed by 6.3 ps on
``hd_ready`` into the handle queue counts, passes after the RTL change that
computes the queue's next state for both values of ``hd_ready``. The static
drop on ``VDD`` misses its 1.5% share::

    FAIL  ir           2 of 3 items passed
          fail drop/VDD: 1.5053 % (at most 1.5), 10.5 mV at g_bank[0].u_bank (41.139, 214.747)

The worst point lies in bank 0, in the north-west corner of the die, where the
bank row's current has the farthest way to the nearest bumps. A denser M7
strap over the bank row, or bumps nearer the die edge, should take it under
the limit. The structure check first failed on the reserved handle bits and
on ``reg_wdata``, which no register reads; they are now listed with their
reasons.

Not run or not checked
----------------------

Flat timing across both levels, the scan shift simulation through every
chain, and the clock-slew script of the project were not run. The ``levels``
check of the top follows the bank's verdict, which is open; the bank was
signed off again after the handle queue change, because its bench includes
the top's RTL.
