pb_top t06 to t14: kept links, the bank abstract and the first routed top
========================================================================

The top was laid out again from the reworked RTL: one crossbar link per
bank and port half, one write tap per bank, the pipelined ``rst_n``, event
registers at their sources and a register per output port. Synthesis now
keeps every ``pb_xbar_link`` and ``pb_write_tap`` as a unit, sized in place
with the timing of the whole design. The banks are the abstract views of
the bank's own run to abstract (80 by 260 um, clock pin to registers 255
to 365 ps at the slow corner). Setup is timed at the slow corner and hold
at the fast one, with the flow's constraints (scan flops, clock gates, 5%
derates, 30 ps setup and 10 ps hold uncertainty, ``scan_en`` free). Figures
before routing rest on placement or global-route estimates, and the
routed ones on the flow's own extraction, so all of them are estimates
until sign-off.

.. image:: pb_top_t14_placed.png

The picture is the placement density of t14 after detailed placement. The
strip's cells spread evenly over its height, the grey boxes are the
register port's region at the west edge and the handle queues' region at
the handle pins, and the column below the sensor holds only the sensor
interface band.

Synthesis
---------

The netlist has 29,336 standard cells, 6,851 of them registers. Without the
keep it had 23,121, and 3,878 AND-OR cells read the beats of two or three
banks.
A check after synthesis (``flow/pb_top/check_netlist.tcl``) requires every
load of a bank's beat, parity-error and bad-handle pins to lie in that
bank's own two links, and 53 register copies (each bank's reset, each
tap's two select bits, each link's select, the reset of every group) to
stand with loads. It passes on the kept netlist and stopped the flow on
the netlist without the keep, with 12,220 faults.

Placement
---------

The placer does not put each link under its bank. It gathers both ports'
links of banks 0 to 2 near x = 225 um and those of banks 5 to 7 near
x = 510 to 536 um, so that a bank's beat crosses the strip once instead of
two chains. Regions that held each bank's links and tap under its pins
(t07) made it worse: the placer places each region apart, and its repair
buffers took a write bus 220 um up into the sensor column and back::

   -2088.4  1222  u_ingress0.beat_data[*]/QN -> g_bank[*].u_bank/bw_data[*]
   -1001.4   191  u_egress_xbar.g_port[*].g_link[*].u_link/select_stage5/QN -> ...west_beat[*]/D

Two small regions stayed (t08). The handle queues stand within 30 um of
the handle pins, because ``hd_ready`` has half the cycle left and the
queues had been placed 180 um west of the pins. The register port's
access and read data registers stand at its pins on the west edge, where
``u_regs`` had been placed at x = 300 um. That took these placement paths
away::

     -78.8     3  hd0_ready -> u_handle_return.g_queue[*].stored[*]/D
     -75.3    24  u_regs.reg_rdata[*]/QN -> reg_rdata[*]

Global routing and the clock tree
---------------------------------

t06 and t08 met setup after the clock tree but missed it by 123 and
136 ps on global routes. In t06 the worst path ran from ``scan_en`` to the
sensor registers, timed to the nearest ``clk`` edge. The flow's
constraints now bound it by half a sensor cycle, since ``scan_en`` holds
still within a mode and sign-off holds it by case analysis. The first
routes overflowed by about 400,000
tracks, nearly all horizontal and between y = 60 and 90 um, under the
bank pins, and rerouting detoured the buffered bus segments down the strip
and back: one 35 um write-bus segment had 6.8 fF at placement and 34.8 fF
on its global route. At a placement density of 0.20 in place of 0.40
(t09) the cells and their wires spread over the strip's height, the first
routes' overflow fell to 164,000 tracks and the wire length from 2.49 to
2.18 m.

The clock tree runs 690 um along the strip from its west pin. Its trunk
on M4 to M7 took 148 to 167 ps more on global routes than the estimate,
and every port budget pays the derates on that latency twice, on the
mean arrival that the port delay counts from and on the register. On M6
and M7 alone (t10) the registers' median clock arrival on global routes
fell from 866 to 688 ps, and the spread of their arrivals stayed near
40 ps.

Routing
-------

t10 routed with 94 violations, all at the sensor's pins: the sensor's LEF
closed M5 over its own pins, and the top's M5 corridors through the halo
left 0.024 um beside a wire, where a blockage counts as wide metal and
wants 0.072 um. The LEF now leaves 0.072 um around each pin and above
its end, and the corridors leave the same and run past the pin ends
(t11). Detailed routing then ended with no violation.

On t11's extracted routes setup was met with 16 ps to spare, and hold
missed by 20 ps on four paths from ``hd_ready``, which global routes had
timed about 45 ps too slow for setup, so that hold repair could not add
delay there. Setup and hold are now repaired again on the extracted routes
after detailed routing (t12), which first took barred HB delay cells,
because the route stage loads the design without the flow's cell list;
t13 sets the list before the repair. Sign-off then found ``wr1_valid``
without a port buffer: timing-driven placement had taken it off, and t14
keeps a buffer at every port.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold after the tree (ps)
     - Setup / hold on global routes (ps)
     - First routes' overflow
     - Final overflow, worst spot
     - Hold buffers
   * - t06
     - links and taps kept, density 0.40
     - +16 / +11
     - -123 / -18
     - 388,856
     - 5, 101%
     - 23,912
   * - t07
     - region under each bank for its links and tap
     - -2,088 at placement
     -
     -
     -
     -
   * - t08
     - regions for the handle queues and register port only
     - +2 / -14
     - -136 / -11
     - 417,376
     - 4,361, 104%
     - 19,862
   * - t09
     - density 0.20
     - +2 / +2
     - -15 / -16
     - 163,649
     - 2,321, 104%
     - 22,295
   * - t10
     - clock trunk on M6 and M7
     - +0.5 / -15
     - +2 / -27
     - 197,813
     - 1,833, 105%
     - 20,392
   * - t11
     - sensor pin access
     - +6 / +17
     - -10 / +3
     - 202,828
     - 1,871, 104%
     - 14,005
   * - t13
     - repair on extracted routes
     - as t11
     - as t11
     - as t11
     - as t11
     - 19,097
   * - t14
     - a buffer kept at every port
     - +11 / +8
     - -1 / -6
     - 165,409
     - 2,250, 104%
     - 19,689

Global-route setup and hold are the flow's report after its repair (t06:
the repair's own last line, since that run wrote no report). The worst
spot is the share of what detailed routing can fill. At most 0.3% of the
die lay over 100% (t08), and under 0.1% from t10 on. t11 and t13 share their
placement, tree and global routes to the picosecond.

Finished layout
---------------

t14 reached GDS with the banks' layout merged: 68,814 cells and
8,311 um2 at the top, 31% of them LVT and none SLVT, and no routing
violation.

.. image:: pb_top_t14_routed.png

The routed picture shows the strip's wiring (M6 in pink, M5 in cyan), the
sensor nets rising through the column to the sensor's south pins, and
``sens_clk`` and ``sens_rst_n`` coming down the column's margins. In each sign-off mode's constraints, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Setup WNS at slow (ps)
     - Hold WNS at fast (ps)
   * - t13
     - func
     - +12.1
     - -8.5
   * - t13
     - shift
     - met
     - +4.0
   * - t14
     - func
     - +0.8
     - +2.7
   * - t14
     - shift
     - met
     - +3.0

Sign-off's slack check on t13 (``--only
slack,electrical,clocks,sdc,constrained,exceptions``) agreed within a few
picoseconds::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: wr1_valid
   FAIL  slack        fail hold/func/FF: -0.003963 ns (at least 0), hd1_ready to
                      u_handle_return.g_queue[1].stored[3]$_DFF_P_/D; 2 of 18236 endpoints miss
   PASS  clocks, constrained, exceptions
   figures: setup_slack_ns=0.016905 hold_slack_ns=-0.003963

Its sdc check then still missed port budgets for the shift mode, the resets
and the scan ports, which the sign-off configuration has since been given.
The same checks on t14 pass but for one, whose misses are all on that
count::

   PASS  electrical, clocks, constrained, exceptions, sdc
   FAIL  slack        fail setup/func/SS: -0.006285 ns (at least 0), hd1_ready to
                      u_handle_return.g_queue[1].stored[3]$_DFF_P_/D; 6 of 18238 endpoints miss,
                      by 0.01426 ns in all
   figures: setup_slack_ns=-0.006285 hold_slack_ns=0.001799

Both of t14's worst paths, setup and hold, are the handle queue's fill
count::

   +0.8  hd1_ready -> u_handle_return.g_queue[1].stored[3]/D   (setup, slow)
   +2.7  hd0_ready -> u_handle_return.g_queue[0].stored[3]/D   (hold, fast)

``hd_ready`` has 500 ps outside at most and 0 ps at least, and reaches the
4-bit count through the pop, the refill and a ripple of full adders. The
queue's registers stand at the east end of the strip, where the clock
arrives 35 ps after the registers' mean at the fast corner and 26 ps
before it at the slow one, and the derates widen both. Setup and hold
slack on these paths add up to only a few picoseconds, so the repairs
trade one for the other. The RTL should compute the next count, pointers
and head for both values of ``hd_ready`` from registered state and let
``hd_ready`` choose between them last.

Of t13's 19,097 hold buffers, chains end at the crossbar registers behind the
bank beats (about 1,900), the read port registers (670), the write port
registers behind their pins (1,100), the write beat registers of port 1
(490) and scan inputs (1,250), counted on t09. They come from the
tree's skew and the derates on 690 ps of latency, with the flow's 20 ps
hold margin.

Not run or not checked
----------------------

Of sign-off, only slack, electrical, clocks, sdc, constrained and
exceptions were run. Its DRC, LVS, antenna, static IR drop with the bump sources, power,
the scan shift simulation and flat timing through the banks were not run.
t06 to t13 used the bank's abstract from before its last rebuild, with a
typical view written by hand from the same layout, and t14 the rebuilt
bank's abstract, so part of the change from t13 to t14 is the bank's.
The SRAMs are timed by their single views. The flow's own drop analysis used its default bump
pattern, not the project's bumps, and is not a figure of this design.
