pb_top first full-size placement
================================

The top was taken at full size through placement, the clock tree and
global routing: the synthesized top (22,963 cells, 6,784 registers), the
eight banks and the sensor on the die of 694.98 by 347.49 um. The banks are
the abstract that the bank flow had written by then. That abstract was
built from a flow-test netlist with the bank's ports and nine SRAMs, not
from the bank's RTL, so the banks' pin timing, clock insertion delay and
area are provisional here. All figures are at the slow corner with
placement parasitics, so they are estimates.

.. image:: pb_top_first_placement.png

The picture is the placement density after detailed placement (run 5):
the bank row in the north, the sensor at the north end of the column, and
the strip below. Cells gather at the west end under the wr0 pins and at
the east end under the hd and rq pins.

Runs
----

Each run went from the floorplan to global routing, except the first and
the trial, which stopped after the clock tree. The RTL moved on after run
1 and again after run 2, and the trial and runs 3 to 5 share one netlist.
Setup WNS and the failing endpoints are read after the clock tree and its
timing repair, which is the first timing repair of this flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup WNS (ps)
     - Failing ends
     - Hold buffers
     - Routing overflow
     - Worst spot
   * - 1
     - first placement
     - clock tree
     - -317
     - 564
     - 7,619
     - not run
     -
   * - 2
     - newer RTL
     - global route, failed
     - -338
     - not counted
     - 10,578
     - 266,835
     - 314% at (324.9, 132.2)
   * - 3
     - tree skew bounded to 30 ps
     - global route, failed
     - -350
     - 613
     - 9,548
     - 222,400
     - 305% at (324.9, 131.1)
   * - trial
     - register port fenced at the west end, handle queues and read issue at
       the east end
     - clock tree
     - -503
     - 1,249
     - 8,962
     - not run
     -
   * - 4
     - column blocked below the sensor interface band
     - global route, failed
     - -371
     - 623
     - 10,252
     - 290,906
     - 143% at (367.1, 84.4)
   * - 5
     - skew bound dropped again
     - global route, failed
     - -359
     - 450
     - 10,079
     - 292,233
     - 142% at (324.9, 84.4)

Run 5 is the committed setting. After detailed placement, before any
timing repair, it read -2,110 ps, the worst of it on the write buses, whose
16 select bits each drive about 550 multiplexers. The clock tree reaches
the clk flops in 582 to 603 ps (15 ps with the skew bound of run 3, for
76 ps more insertion delay), and the banks' clock pins 250 to 320 ps
earlier, which their own trees make up. The fences of the trial pulled the
event wires of the counters and the request bus across the whole strip and
were taken out.

Failing paths
-------------

Of the 450 failing endpoints of run 5, 175 start at ``rst_n``. The input
delay of ``rst_n`` is 500 ps, and the reset reaches every register of the
top and the ``rst_n`` pin of each bank in the same cycle.

::

   -358.8     8  rst_n -> g_bank[*].u_bank/rst_n
   -192.8     1  u_egress_xbar.g_port[*].out_valid/QN -> rd1_valid
   -181.8     1  rq0_handle[*] -> u_read_issue.pair/D
   -176.5     7  u_egress_xbar.select_stage5[*]/QN -> u_egress_xbar.g_port[*].west_beat[*]/D
   -161.3     1  rq0_handle[*] -> u_read_issue.ready/D
   -146.4     1  u_ingress1.port_beat[*]/QN -> u_regs.parity_error_seen[*]/D
   -139.9     4  u_ingress1.port_beat[*]/QN -> u_ingress1.beat_meta[*]/D
   -122.8     4  u_read_issue.pair/QN -> u_regs.counter[*]/D
   -109.2     9  u_read_issue.issue[*]/QN -> g_bank[*].u_bank/br_row[*]
   -106.5    21  u_ingress1.beat_data[*]/QN -> g_bank[*].u_bank/bw_data[*]
   -103.8     1  u_steer.eligible[*]/QN -> u_steer.write_ready[*]/D

These paths need the RTL to change, since placement alone moves the
failure from one group to another (runs 3 to 5 and the trial):

- ``rst_n`` needs a register at the west pin and copies near each bank and
  along the strip. That delays the end of reset by a cycle or two at the
  ports, which the interface document must then say.
- The counters of the register port read single-cycle events from the
  whole strip (``read_issue.pair``, the egress valid, the ingress parity
  flags), and ``reg_rdata`` leaves from the west pins. Events want a
  register near their source before they travel to the counters.
- ``rd1_valid`` comes from a register that also feeds the read-beat
  counters, and one ``ready`` register drives both request readies. A copy
  of each such register for its port keeps it beside its pin.
- The read issue compares the bank fields of the requests straight from
  the pins into ``pair`` and ``ready``, with 450 ps of the cycle spent
  outside.
- The ingress parity check and slot meta reduce 552 bits spread over the
  160 um of a write port's pins in one cycle.
- ``write_select`` and the crossbar's ``select_stage5`` drive about 550
  loads a bit across the strip. A copy of each select bit at each bank
  keeps the trees local.

Congestion
----------

Global routing of run 5 ended with 292,233 tracks of overflow, all on the
horizontal layers of the strip::

   M2             2028976       1269585           62.57%             5 /  0 / 111245
   M4             1946676       1312692           67.43%             5 /  0 / 86430
   M6             1250242        904016           72.31%             5 /  0 / 92982
   M7             3844160        316729            8.24%             0 /  3 / 482
   [WARNING GRT-1285] 8608 nets must cross the edge of the area from (367.6, 0.0)
   to (469.1, 347.5) um, but at these settings the router counts 7162 tracks across it

The plan expects about 2,200 wires across any vertical cut of the strip.
Counting the placed nets whose pins lie on both sides of a cut, and
sorting them by the cone they belong to, gives about twice that in the
middle of the strip:

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - Nets across
     - Crossbar cone
     - Write buses
     - Other
   * - 200
     - 3,087
     - 1,522
     - 1,129
     - 436
   * - 350
     - 4,426
     - 2,271
     - 1,276
     - 879
   * - 448
     - 4,225
     - 2,176
     - 1,117
     - 932
   * - 560
     - 3,039
     - 1,654
     - 798
     - 587

The write buses carry what the plan gives them. The crossbar carries twice
its 1,104 wires at a cut, because synthesis packs up to three banks into
one AND-OR cell. For each bit of read port 0's east half, an AO221 joins
banks 6 and 7 and an AO332 joins banks 3, 4 and 5 with it, so the words of
banks 3 and 5 both cross the strip to reach one cell. Each link of a chain
must be kept as a module of its own through synthesis, so that it is
placed at its bank and passes one 554-bit word on. Until then no setting
of the layout can route the strip, which offers about 5,000 horizontal
tracks (M2, M4 and M6 over 85 um, less the rails and straps).

Blocking the column below a 30 um band for the sensor interface (run 4)
took the worst spot from 305% to 143% and the gcell edges short of tracks
from 9,372 to 38. Before, the placer had filled the column with crossbar
cells whose wires could leave it only over the banks, on M7.

Not run or not checked
----------------------

Detailed routing, extraction, the fast corner, hold at any corner but the
slow one, the scan shift mode, static IR drop and every sign-off check
were not run. The 10,079 hold buffers go mostly to scan inputs of the
clock-gated crossbar registers and to the port registers behind inputs
with a minimum delay of zero, with the 20 ps hold margin of the flow; that
count has not been checked against the fast corner.
