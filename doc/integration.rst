Firecrest-PB integration notes
==============================

``pb_top`` goes into the chip as a hard macro of 706.968 by 361.53 um in
ASAP7. It contains the eight routed bank partitions with their 72 SRAMs and
the thermal and supply sensor, and it runs on ``clk`` at 1.0 GHz or, in the
faster grade of the same layout, 1.2 GHz, and on the sensor's 50 MHz
``sens_clk``. The chip places it, feeds three supplies
through its bumps, routes to pins on three edges and times it with the
Liberty models or flat with the netlists and parasitics of the hand-off.

Every figure below names its run. Release 1.2 laid out both levels for the
1.2 GHz grade (833 ps), which the same layouts also sign off at 1.0 GHz
(run records g01 and g02). g03 is the run of ``make record`` on them, and
the release runs of 1.2 and 1.2.1, s10 and s11, built the same layouts from
clean checkouts. g04 is the working checkout's analyses of them for 1.2.1.
Figures of release 1.1 come from h8 and s09.

Release 1.2.2 writes the bank's timing views from an extraction equal to
sign-off's and lays the top out again on them (run record g05), and a
routed ECO stage mends the hold that the layout flow's last repair misread
(run record g06). The bank's layout is that of 1.2 (routed DEF
``e127dad56ebb1efbfc926842eea2d28f``), so its figures are still g03's. The
top's routed DEF is ``b7b0c7d5270f19c84a6e895a0b7a9d2b``, and its figures
come from g06, the working checkout's ``make record`` and analyses of it.
The sections on what sign-off does not check and on the models' range are
new in 1.2.2.

Outline and placement
---------------------

The die is 706.968 by 361.53 um with its origin at the lower-left corner, and
the core is (1.08, 1.08) to (705.888, 360.45) (Firecrest-PB specification,
section Floorplan). The banks stand in a row along the north edge, with the
sensor column between banks 3 and 4, and the 99.37 um strip along the south
edge holds the port logic, the write buses and the read crossbar.

The block is placed in R0. The south pins follow the neighbours' order from
west to east and the bump sites below assume R0, so a mirrored or rotated
block would need a new pin order and a new drop analysis. The abstract
states no symmetry, which leaves R0 as the only orientation. The pins sit on
M4 and M5 tracks at 0.012 + 0.048k um from the origin, so the origin should
lie on a 0.048 um step to keep them on the chip's tracks.

Signal wires of the top use M2 to M7, with the clock trunk on M6 and M7,
and the banks route on M2 to M6. M1 holds only cell pins and rails
(sign-off reads no M1 wire in s04). The power grid has rails on M1 and M2,
straps on M5, M6 and M7, and a mesh on M8 and M9 of 1.6 um straps 4 um
apart, ``VDD`` and ``VSS`` in turn.
The abstract obstructs M1 to M9 over the whole outline, so no chip wire may
cross the block on any metal layer. Only the bump layer above M9 stays free,
and over the sensor keep-out it may carry ``VDD_SENSOR`` and ``VSS`` only.

Pins
----

There are 2,512 signal pins, each 0.024 by 0.24 um at the die edge.
Positions are pin centres in the block's own coordinates, from the routed
top of releases 1.2 and 1.2.1 (g03, s10 and g04); the routed top of 1.2.2
(g06) has the same pins section in its DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
     - Span (um)
   * - south
     - M5
     - 2,351 at 0.288 um pitch
     - ``wr0_``, ``rd0_``, ``clk``, ``wr1_``, ``rd1_``, ``hd0_``, ``hd1_``,
       ``rq0_``, ``rq1_`` from west to east, each bus with bit 0 westmost and
       then its valid and ready
     - x 13.932 to 693.036
   * - west
     - M4
     - 159 at 0.48 um pitch
     - from south to north: register port, ``rst_n``, ``scan_en``,
       ``scan_in[0:40]``, ``scan_out[0:40]``
     - y 6.060 to 81.900
   * - north
     - M5
     - 2
     - ``sens_clk`` west of the sensor keep-out, ``sens_rst_n`` east of it
     - x 331.932 and 375.036

.. list-table::
   :header-rows: 1

   * - South group
     - Pins
     - West end (um)
     - East end (um)
   * - ``wr0_data[0:551]``, ``wr0_valid``, ``wr0_ready``
     - 554
     - 13.932
     - 173.196
   * - ``rd0_data[0:551]``, ``rd0_valid``
     - 553
     - 173.484
     - 332.460
   * - ``clk``
     - 1
     - 333.900
     - 333.900
   * - ``wr1_data[0:551]``, ``wr1_valid``, ``wr1_ready``
     - 554
     - 335.340
     - 494.604
   * - ``rd1_data[0:551]``, ``rd1_valid``
     - 553
     - 494.892
     - 653.868
   * - ``hd0_handle[0:31]``, ``hd0_valid``, ``hd0_ready``
     - 34
     - 654.156
     - 663.660
   * - ``hd1_handle[0:31]``, ``hd1_valid``, ``hd1_ready``
     - 34
     - 663.948
     - 673.452
   * - ``rq0_handle[0:31]``, ``rq0_valid``, ``rq0_ready``
     - 34
     - 673.740
     - 683.244
   * - ``rq1_handle[0:31]``, ``rq1_valid``, ``rq1_ready``
     - 34
     - 683.532
     - 693.036

``clk`` stands on the south edge between the ``rd0_`` and ``wr1_`` groups,
with four empty pitches on either side. It stood on the west edge until
release 1.1; from the middle of the strip the block's tree is 64 ps shorter
at SS. On the west edge ``rst_n`` stands at y = 42.06 um and ``scan_en`` at
42.54 um. The two
north pins stand in the strips of the sensor column beside the keep-out,
because the keep-out reaches the north edge. The chip must therefore bring
``sens_clk`` and ``sens_rst_n`` round the block to its north edge.

Supplies and bumps
------------------

The block has three supply nets: ``VDD`` (0.7 V), ``VSS`` and
``VDD_SENSOR``, the sensor's own 0.7 V. Sign-off took the bump sites as
ideal sources, so the chip's bump map must put its bumps on the same sites,
or the drop must be analysed again with the chip's sites. The sites follow
from the mesh (``flow/pb_top/bump_sources.tcl``), and
``flow/pb_top/bump_sources.toml`` lists the feed points on M9 that sign-off
used.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Sites (block coordinates, um)
   * - ``VDD``
     - 135
     - a 40 um lattice through (26.08, 34.08)
   * - ``VSS``
     - 152
     - the same lattice shifted by (20, 20)
   * - ``VDD_SENSOR``
     - 2
     - (346.08, 354.08) and (362.08, 330.08)

Bumps are 16 um pads, 40 um apart on each rail and 28 um apart between
unlike neighbours. Core sites closer than 28 um to a sensor bump are left
out. ``VDD_SENSOR`` takes the place of ``VDD`` in the mesh over the
keep-out, and the sensor's ``VSS`` straps are joined to the core's on M8
(``flow/pb_top/sensor_grid.tcl``). ``VDD_SENSOR`` is joined to ``VDD``
nowhere inside the block, and it must stay apart in the chip's bumps and
package too.

For example, a block placed in R0 with its origin at (480.0, 1200.0) of the
chip has its sensor bumps at (826.08, 1554.08) and (842.08, 1530.08). Both
carry the sensor's 0.7 V, and no other net may use those two sites.

The static drop limit of 2% of each rail is shared between the levels:
0.5% in the bank and 1.5% at the top (Firecrest-PB specification, section
Power). The drops add, so a bank cell sees at most 1.61% of the 2% on ``VDD``.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Share
     - Static drop at 1.0 GHz
     - Static drop at 1.2 GHz
   * - bank
     - ``VDD``, ``VSS``
     - 0.5%
     - 0.24%, 0.26%
     - 0.29%, 0.31%
   * - top
     - ``VDD``
     - 1.5%
     - 1.00% (7.0 mV)
     - 1.19% (8.3 mV)
   * - top
     - ``VSS``
     - 1.5%
     - 0.81%
     - 0.97%
   * - top
     - ``VDD_SENSOR``
     - 1.5%
     - 0.08%
     - 0.08%

The figures come from g03, and the top of g06 reads the same to the
shown digit (``VDD`` 0.995% at 1.0 GHz). In release 1.1 (h8) the top read 1.23% on
``VDD`` at 1.0 GHz; the strip registers and SLVT cells of 1.2 raised that
to 1.44% on the grid of 1.1, and 1.72% at 1.2 GHz, before the top's M5
straps and the M7 straps over the banks were made twice as dense (run
record g02).

The 2% counts from the bump sites, so the drop in the bumps, the package
and the chip's supplies comes on top of it.

Sign-off's power check gives 603.6 mW for the whole block on the
testbench's sustained workload at TT (0.70 V, 25 C) at 1.0 GHz and
721.2 mW at 1.2 GHz (g06; 603.3 and 721.0 mW in g03, 596.5 mW in 1.1). The eight banks take
538.3 mW of it at 1.0 GHz (67.3 mW each, about half of it the SRAMs'
assumed 34.5 mW) and 643.4 mW at 1.2 GHz (80.4 mW each), the sensor its
assumed 1 mW, and the top's own cells the rest. The activity comes from a
simulation without cell delays, so glitch power is left out. At 0.7 V the
block draws about 1.03 A at 1.2 GHz.

Leakage at each corner comes from ``make power-corners`` (g06): the routed
netlists with the kit's libraries of the corner, at the corner's own voltage
and temperature, and the workload's state probabilities at 1.0 GHz. At TT
it equals sign-off's leakage figures. The 1.2 GHz workload moves the TT
leakage by 0.18% at most.

.. list-table::
   :header-rows: 1

   * - Leakage (mW)
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - one bank, its own cells
     - 0.501
     - 0.072
     - 0.045
   * - one bank, its nine SRAMs
     - 1.160
     - 1.160
     - 1.160
   * - the top's own cells
     - 1.489
     - 0.225
     - 0.141
   * - the block, with eight banks
     - 14.78
     - 10.08
     - 9.78

SLVT cells give most of it: 1.308 of the top's 1.489 mW at SS, and 0.355 of
a bank's 0.501 mW. The SRAMs' Liberty has a single view at 0.7 V and 25 C,
so their 9.28 mW in the block are the same figure in every column. If they
rose from TT to SS as the banks' own cells do (6.9 times), the SRAMs alone
would leak about 64.5 mW at SS, so the SS total is a floor and the package
budget should take the SRAMs' own figure at SS once the real macros are
known. The sensor's views state no leakage, and it is left out of the table.

Clocks
------

``clk`` enters at the middle of the south edge, and its tree runs both ways
along the strip to the top's registers and to each bank's clock pin. ``sens_clk``
enters at the north edge and runs down the sensor column. The two clocks are
asynchronous, and the block's own synchronizers carry the sensor codes
across (Firecrest-PB specification, section Clocks and modes).

Insertion delays are counted from the input of the ``BUFx4_ASAP7_75t_R``
that the SDCs assume at each clock pin to the clock pins of the top's
registers (the ``clk`` flops and 47 ``sens_clk`` flops, without clock
gates), midway between early and late arrival. The means are sign-off's
clock figures of g06 and g03, and the same at both grades. The ranges were
not read again on the layouts of 1.2. The top's tree is built of LVT
buffers since 1.1, and ``clk`` enters at the middle of the south edge since
1.2. The top of 1.2.2 was laid out again, and its trees came out 23.5 ps
shorter for ``clk`` and 59.2 ps longer for ``sens_clk`` at SS; the budgets
count from the mean, so neither moves a port's budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean in 1.2.2, g06 (ps)
     - Mean in 1.2.1, g03 (ps)
     - Mean in 1.1 (ps)
   * - ``clk``
     - SS
     - 419.4
     - 442.9
     - 567.6
   * - ``clk``
     - TT
     - 316.9
     - 333.2
     - 443.5
   * - ``clk``
     - FF
     - 259.9
     - 272.6
     - 372.0
   * - ``sens_clk``
     - SS
     - 223.5
     - 164.3
     - 172.9
   * - ``sens_clk``
     - TT
     - 168.2
     - 126.1
     - 134.3
   * - ``sens_clk``
     - FF
     - 137.5
     - 104.5
     - 112.2

The banks' flops sit behind their own trees. Flat timing across both levels
(``make flat-timing``, g06) times them together with the top's registers and
passes at SS at both grades and at FF. The hand-off's ``budgets.rst`` gives the insertion
delays measured on the layout that the hand-off comes from, and its figures
take precedence wherever the two differ.

Every port budget counts from the mean arrival at the registers, not from
the clock pin. The chip's tree must therefore reach the ``clk`` pin earlier
than the neighbours' flops by the mean insertion delay. The Liberty models
carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on ``clk`` and ``sens_clk``, so a clock tree tool that reads them balances
the pin by itself. Otherwise the pin's insertion delay is set by hand to the
mean above.

For example, suppose the chip's tree clocks the packet processor's flops at
900 ps at SS. It should then reach the driver of the ``clk`` pin at
900 − 419 = 481 ps. A write beat launched by those flops has its
400 ps to reach the pin, and the block keeps the remaining 600 ps at
1.0 GHz, or 433 ps at 1.2 GHz, less the 30 ps setup uncertainty. Flops of the neighbour that are clocked 10 ps later than
the block's mean take 10 ps from the 400 ps. Flops clocked 10 ps earlier
need at least 10 ps of clock-to-output and wire delay to the pin, because
the block's hold check lets its inputs change right at its mean arrival
(0 ps minimum).

Port budgets
------------

The budgets in the table are the time taken outside the block, from the mean
clock arrival, as ``flow/pb_top/pb_top_func.sdc`` sets them. The minimum
delay is 0 ps on every port. Every input, the clocks included, is driven by
a ``BUFx4_ASAP7_75t_R``, and every output drives 4.0 fF. A chip that loads
an output more, or drives an input with a weaker cell or a long wire, must
time the pin again. Both modes add 30 ps setup and 10 ps hold uncertainty
and 5% early and late derates on cells and nets. The budgets are the same
in ps at both grades, since the neighbours' own paths do not scale with the
clock, so at 1.2 GHz the block keeps 167 ps less of every port path. With
these budgets the top's worst setup slack at SS is +184.3 ps at
1.0 GHz and +17.3 ps at 1.2 GHz, and its worst hold slack at FF
+3.1 ps (g06), against +189.3, +22.3 and +3.9 ps in 1.2.1 (g03) and
+70.3 ps at 1.0 GHz and +1.8 ps in 1.1 (h8).

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Input (ps)
     - Outputs
     - Output (ps)
   * - write ports
     - ``wrN_valid``, ``wrN_data``
     - 400
     - ``wrN_ready``
     - 400
   * - read requests
     - ``rqN_valid``, ``rqN_handle``
     - 450
     - ``rqN_ready``
     - 450
   * - read data
     -
     -
     - ``rdN_valid``, ``rdN_data``
     - 450
   * - handles
     - ``hdN_ready``
     - 500
     - ``hdN_valid``, ``hdN_handle``
     - 500
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 550
     - ``reg_ack``, ``reg_rdata``
     - 550
   * - reset
     - ``rst_n``
     - 500
     -
     -
   * - scan, chains 0 to 39
     - ``scan_in``
     - 500
     - ``scan_out``
     - 500
   * - sensor side (``sens_clk``)
     - ``sens_rst_n``, ``scan_in[40]``
     - 10,000
     - ``scan_out[40]``
     - 10,000

``rst_n`` gets half the cycle because it fans out from the chip's reset flop
to the whole ``clk`` domain. In the functional mode the scan ports are timed
as five-cycle multicycle paths, since they carry data only in shift (see
Scan). In the shift mode (``flow/pb_top/pb_top_shift.sdc``) the functional
ports keep the same budgets in ps, because the neighbours' timing does not
scale with the scan clock, and the scan ports of chains 0 to 39 get
2,500 ps, half the shift period, each way.

How far each budget can move is the slack of the port group's worst path
on the routed top (``make cycle-classes`` on the top of g06; run record g04
gives those of 1.2.1). An input's budget can grow by its
setup slack at SS at the grade that the chip runs, and its data may come
earlier than the mean clock arrival by its hold slack at FF. An output's
budget can grow by its setup slack, and the neighbour may ask for as much
hold time as its hold slack at FF. Hold does not depend on the period, so
one hold column serves both grades. The hold buffers of the block's own
inputs are placed for the budgets above, so a budget that moves by more
than these figures means a new layout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ps)
     - Setup slack at 1.0 GHz (ps)
     - Setup slack at 1.2 GHz (ps)
     - Hold slack at FF (ps)
   * - ``wr0_valid``, ``wr0_data``
     - in
     - 400
     - 242.2
     - 75.2
     - 11.3
   * - ``wr1_valid``, ``wr1_data``
     - in
     - 400
     - 237.2
     - 70.2
     - 15.2
   * - ``wr0_ready``
     - out
     - 400
     - 328.0
     - 161.0
     - 106.9
   * - ``wr1_ready``
     - out
     - 400
     - 353.4
     - 186.4
     - 83.7
   * - ``rq0_valid``, ``rq0_handle``
     - in
     - 450
     - 209.4
     - 42.4
     - 15.6
   * - ``rq1_valid``, ``rq1_handle``
     - in
     - 450
     - 222.7
     - 55.7
     - 19.1
   * - ``rq0_ready``
     - out
     - 450
     - 347.7
     - 180.7
     - 75.1
   * - ``rq1_ready``
     - out
     - 450
     - 353.5
     - 186.5
     - 75.2
   * - ``rd0_valid``, ``rd0_data``
     - out
     - 450
     - 300.4
     - 133.4
     - 54.5
   * - ``rd1_valid``, ``rd1_data``
     - out
     - 450
     - 334.2
     - 167.2
     - 49.0
   * - ``hd0_ready``, ``hd1_ready``
     - in
     - 500
     - 187.1
     - 20.1
     - 5.3
   * - ``hd0_valid``, ``hd0_handle``
     - out
     - 500
     - 275.1
     - 108.1
     - 54.6
   * - ``hd1_valid``, ``hd1_handle``
     - out
     - 500
     - 316.7
     - 149.7
     - 50.0
   * - register port
     - in
     - 550
     - 184.3
     - 17.3
     - 3.1
   * - register port
     - out
     - 550
     - 242.7
     - 75.7
     - 63.4
   * - ``rst_n``
     - in
     - 500
     - 199.2
     - 32.2
     - 29.5
   * - ``sens_rst_n``
     - in
     - 10,000
     - 9,273.8
     - 9,273.8
     - 121.0
   * - ``scan_in`` (five-cycle paths of the functional mode)
     - in
     - 500
     - 3,403.9
     - 2,568.9
     - 22.9
   * - ``scan_out`` (the same)
     - out
     - 500
     - 3,158.2
     - 2,323.2
     - 82.4

Without their hold buffers, the write ports' inputs would miss hold at FF
by up to 54.0 ps (``wr0_``), the scan inputs by 51.0 ps, the register
port's by 41.1 ps, ``rq0_`` by 36.4 ps and ``hd0_ready`` and ``hd1_ready``
by 9.6 ps (g06). These inputs therefore cannot take data earlier than the
table allows without new buffers, and buffers added for an earlier arrival
come out of the setup slack. The register port at 1.2 GHz is the tightest
group: 17.3 ps of setup and 3.1 ps of hold, after the routed ECO upsized
three of its hold buffers (run record g06). The bank's own budgets and
windows are in run record g04.

The project's SDCs take the mean arrival from the sign-off command's helper,
which refers the port delays to the register nearest the mean arrival once
the tree is built. The hand-off's SDCs stand alone: ``make handoff`` reads
each mode on the routed top at each corner with sign-off's parasitics and
writes it out (``sdc/pb_top_{func,shift,func_1200}_{SS,TT,FF}.sdc``, the
last with ``clk`` at 833 ps for the 1.2 GHz grade, whose shift mode is the
same as the other's), so every port
delay names its reference pin, and the head of the file says which register
that is, which layout it comes from (the routed DEF's MD5), and the units
(ps, fF). At
SS the functional budgets of ``clk`` refer to
``u_write_bus.g_strip[1].west_beat[381]$_DFF_P_/CLK`` and at FF to
``u_egress_xbar.g_port[0].out_beat[107]$_DFF_P_/CLK`` (g06), so each file
holds only at its own corner. Read with the hand-off's netlist, SPEF and
Liberty in OpenSTA, each file gives sign-off's worst setup and hold slack of
its mode and corner to within 0.01 ps, the files of the 1.2 GHz grade
against ``pb_top_1200``'s sign-off (g06, ``check.log``). The hand-off carries the kit's
sequential libraries as sign-off reads them (``lib/kit/``), without the
clock gates' ``when`` conditions: with the kit's own, a gate whose test
enable is held high in shift passes no clock edge, the registers behind it
go untimed, and the shift mode's hold at FF read 2.3 ps above sign-off's. A chip flow that keeps
one SDC for all corners can instead refer the budgets to the mean insertion
delay above, as a clock latency on the virtual clock of its port
constraints.

Resets
------

Both resets are synchronous and active low, so each must come from a flop of
its own clock domain, ``rst_n`` from a ``clk`` flop and ``sens_rst_n`` from
a ``sens_clk`` flop. The Firecrest-PB interface, section Resets, gives the
full timing, summarised here.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears every ``clk`` register but the sensor flag synchronizer (all
       rows free, queues, beats and handles in flight, counters, the
       ``SENSOR`` copy). All readies, valids and ``reg_ack`` are low, and
       the sensor side runs on.
   * - ``sens_rst_n``
     - 2 ``sens_clk`` cycles
     - clears every ``sens_clk`` register. The ``clk`` side runs on, and
       ``SENSOR`` bit 31 reads 0.

At power-up both are asserted together, and ``rst_n`` stays low for at least
16 ``clk`` cycles after ``sens_rst_n`` has been low for two ``sens_clk``
edges. ``rst_n`` passes two register stages inside the block. With E the
first edge that samples it low and F the first that samples it high, the
readies and ``hdN_valid`` are low from E+1, ``rdN_valid`` and ``reg_ack``
from E+2, and the ports take transfers again in the cycle that starts at
F+2. The queue manager must drop every handle taken before that cycle.

Scan
----

Every register is a scan flop, and every clock gate is the ASAP7 ICG with
its test enable on ``scan_en``. The 41 chains are numbered as the bits of
``scan_in`` and ``scan_out``. The lengths and polarities below were traced
on the routed netlists by ``make scan-shift`` in g03, and again on the top
of g06 with the same lengths and polarities (``scripts/scan_chains.py`` traces the chains, and ``tools/scan_shift.mk``
shifts a pattern through each one in the simulator).

For pattern generation the hand-off holds ``scan/pb_top.stil`` (STIL 1.0:
signals and a ScanChain for each chain with its ends, length, inversion,
master clock and cells in shift order, a ``!`` marking each inversion),
``scan/pb_top_chains.csv`` (every flop by chain and position, with its
polarity from ``scan_in``) and ``scan/protocol.rst`` (the shift). The tracer
writes them from the hand-off's netlists. ``make check-handoff`` compares
them with the chains that ``make scan-shift`` traced and shifted in the same
run, and with a second trace that walks forward from each ``scan_in``
(``scripts/handoff/scan_forward.py``): all 41 chains and 36,347 flops agree
in order and polarity. The check fails on one flipped polarity or two
swapped flops. The STIL file holds no procedures, since one shift loop
cannot pulse the two clocks at their own periods.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Polarity
   * - 4b (bank *b*)
     - ``clk``
     - 889
     - inverting
   * - 4b+1 to 4b+3 (bank *b*)
     - ``clk``
     - 890
     - non-inverting
   * - 32, 34, 36, 38
     - ``clk``
     - 978
     - non-inverting
   * - 33, 35, 37, 39
     - ``clk``
     - 979
     - inverting
   * - 40
     - ``sens_clk``
     - 47
     - inverting

Since 1.1 each chain takes the flops behind one clock gate in a row, and
within a gate those on one leaf of the tree, so that 6,564 of the top's
6,842 links between two flops share a leaf, and 3,143 of a bank's 3,555
(run record h01).

In shift ``scan_en`` is high, ``clk`` runs at 200 MHz and ``sens_clk`` at
its 50 MHz, so one load of the longest chain takes 979 cycles (4.895 us).
Chain 40 needs ``sens_clk`` running during shift. ``scan_en`` is held by
case analysis in both SDCs (0 in the functional mode, 1 in shift) and is not
timed, so the tester changes it only while the clocks are stopped, or the
chip times it in its own test constraints. While ``scan_en`` is low,
``scan_in`` is not read and ``scan_out`` follows the last flop of its chain
(Firecrest-PB interface, section Scan). ``make scan-paths`` proves on the
routed netlists that ``scan_in`` reaches only scan inputs, that every scan
enable comes from the ``scan_en`` port and that ``scan_out`` is driven only
from flops, which is what the multicycle paths of the functional SDC rely on.
No capture patterns were generated for the block.

Sensor
------

The sensor (24 by 30 um) sits at (341.472, 325.45) to (365.472, 355.45) in
the block. Its keep-out, the sensor and its 5 um halo, is (336.472, 320.45)
to (370.472, 360.45). It holds no cells, and no signal wires but the
sensor's own code nets and its clock. ``make check-targets`` confirms this
on the routed top of g06 (64,876 routed signal nets read, none crossing).
The abstract obstructs the keep-out with the rest of the block, so the chip
needs only to keep signal wires of its bump layer off it.

The sensor's views are ``views/pvt_sensor/pvt_sensor.lef``, its Liberty views
``pvt_sensor_slow.lib``, ``pvt_sensor_typ.lib`` and ``pvt_sensor_fast.lib``
beside it (written by ``views/pvt_sensor/generate.tcl``), and the simulation
model ``models/pvt_sensor.sv``. Its pins are on M5 along its south edge at
0.96 um pitch, and its supply pins are seven M6 stripes of ``VSS`` and
``VDD_SENSOR``. The codes are valid 3,000 ps after the clock edge at SS
(Firecrest-PB specification, section Sensor views).

The interface is timed through these views by sign-off in both modes at
SS, TT and FF, and group by group by ``make sensor-timing`` on the routed
top with sign-off's parasitics (g06; ``make signoff`` runs it too). The
codes are captured on the next ``sens_clk`` edge, 20 ns later. The flag and
alive bit cross into ``clk`` through two-flop synchronizers, and the
``clk`` copy loads the held codes on a flag edge. The crossings into
``clk`` have a ``set_max_delay`` of one ``clk`` period (1,000 ps in shift)
without clock latency, and no hold check. ``sens_rst_n`` resets only
``sens_clk`` registers and is timed as a ``sens_clk`` input. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Setup at SS, 1.0 GHz
     - Setup at SS, 1.2 GHz
     - Hold at FF
   * - ``u_sensor`` codes to their capture registers
     - 20
     - 16,525.8
     - 16,525.8
     - 1,420.8
   * - flag and alive bit into the synchronizers' first stages
     - 2
     - 822.5
     - 655.5
     - not timed
   * - held codes into the ``clk`` copy
     - 21
     - 706.5
     - 539.5
     - not timed
   * - ``sens_rst_n``
     - 47
     - 9,273.8
     - 9,273.8
     - 121.0

The shift mode gives the same figures but for the crossings at 1.2 GHz,
whose limit stays 1,000 ps in shift. Where sign-off reports the same
endpoint, its slack agrees to 0.001 ps.

What the models rest on
-----------------------

The top's Liberty models are written by the layout tool at each corner (SS
0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), each corner in a session of
its own, from the routed top with sign-off's parasitics of that corner and
the functional SDC that sign-off times, less its input drivers (a model
writer would count the clock port's driver into every arc). The models
therefore know only the functional mode. Their setup and hold arcs carry
the SDC's 5% derates and leave out its uncertainty, their clock-to-output
and clock-tree arcs carry no derate, and the chip adds its own uncertainty
and output derates. The clock-tree arcs give the earliest and latest arrival
at every register of the block, the banks' own trees included: 499.7 to
582.7 ps for ``clk`` at SS, 391.1 to 462.8 ps at TT and 328.1 to 393.4 ps at
FF in 1.1 (rising edge, h8). They were not read again on the layouts of
1.2, whose means are in the table of section Clocks. The arcs do not depend
on the period, so the same models serve both grades.

Inside the models each bank is its own view (``lib/pb_bank_*.lib``, the
views that the top's sign-off reads), written by the layout tool from the
routed bank, each corner in a session of its own. Up to release 1.2.1 the
views came from the layout flow's own extraction, and against sign-off's
parasitics 2,007 of their arcs at SS lay more than 2 ps on the optimistic
side, up to 8.4 ps (run record g05). From 1.2.2 on they are written from
an extraction equal to sign-off's (the kit's rules file, sign-off's via
resistances and its coupling threshold, in OpenROAD), with a gate's
inputs taken one by one, and the top is laid out again on them. On the
layouts of 1.2.1, flat timing with sign-off's parasitics of both levels
(``make flat-timing``) gave +188.8 ps of setup at SS at 1.0 GHz, +21.8 ps
at 833 ps and +5.1 ps of hold at FF (g03), against +189.3, +22.3 and
+3.9 ps through the bank views. On the first top built on the new views
(g05a) it gave +188.1, +21.1 and +3.1 ps, against +188.3, +21.3 and
+4.3 ps, and on the top of release 1.2.2 (g06) +183.0, +16.0 and +3.0 ps,
against +184.3, +17.3 and +3.1 ps.

From 1.2.2 on every output of the top's models holds to 46.08 fF and every
output of the bank's views to 44 fF (``max_capacitance``). Where a driver
sits right at its pin, with under 0.1 fF before the wire's first resistor,
sign-off's timer drops the wire's shielding once the load reaches 1,000
times that capacitance, and its delay steps up there while the model's
does not: ``rd0_data[201]`` reads 6.1 ps later than the model at 92.16 fF.
46.08 fF is a load index of every output table of the top's models but
four, which interpolate within 0.9 ps up to it. The bank's largest step
that exceeds the budget comes at 44.8 fF (``bd_data[459]`` and
``bd_data[494]``), and the top loads a bank output with 41.1 fF at most.
The bank's views keep fewer load points than the top's models, so below
the limit they interpolate, and the check holds them at the loads that the
top presents.

``make check-handoff`` holds every arc of the SS, TT and FF models against
the routed top, timed in OpenSTA from the hand-off's netlist, SPEF, SDC and
bank views with no uncertainty, at every index point of every arc's tables
up to the output's limit: setup and hold at the 8 by 8 points of clock and
data slew, clock to output at each clock slew of its table and each load
(the first being the port's own wire), and the clock-tree arcs at their 8
slews. It holds the bank's views the same way against the routed bank,
once with the abstract's extraction from which they are written and once
with the hand-off's SPEF, and also at the slews and loads that the top
presents at each of the eight placements. An arc over the budget of 2 ps
is optimistic where a late arc reads early or an early or hold arc reads
late, and fails the check even with a pending row. The budget was set from
what the model's storage can change (table values rounded to 0.01 ps,
interpolation of the bank's clock-tree tables between slew points) and
1 ps for the model writer's own delay calculation. It was written after a
first look at the setup and hold arcs of three ports and before the whole
sample was measured.

On the first top built on the new views (g05a, the bank's outputs then at
46.08 fF) no arc of the top's models was optimistic beyond the budget at
any corner, and the bank's two parts gave the same figures. One bank arc
was: ``bd_data[494]``'s late fall read 2.00 ps early at TT and 2.07 ps at
FF at 46.08 fF, above its step at 44.8 fF, which the bank's limit of 44 fF
now keeps out of the views' range.

On the top of release 1.2.2 (g06) no arc of the top's models or of the
bank's views is optimistic beyond the budget, at any corner or placement:
9,660 top arcs at 428,023 to 443,426 table points a corner and 41,328 bank
arcs at about 238,000 points a corner and part. The pessimistic arcs over
the budget stand in ``signoff/pending`` with their causes:

- Early clock-to-output arcs of ``rd0_data`` and ``rd1_data`` at 46.08 fF
  (25 at SS, 222 at TT and 149 at FF), 2.00 to 2.41 ps earlier than the
  routed top. Sign-off's timer steps up between two of the table's loads
  for these pins, as above: ``rd0_data[300]``'s early fall at TT rises
  1.66 ps/fF from 20 to 40 fF and from 42 to 46.08 fF, and 5.49 ps from 40
  to 42 fF, while the model's table runs straight. Their late arcs stay
  within the budget.
- The late clock-to-output arcs of scan outputs, up to 3.86 ps above the
  routed top at SS (23 at SS, 5 at TT, rows that start with ``tool:``): the
  model writer adds 0.18 to 2.71 ps to its own path arrival in every late
  clock-to-output arc (mean 0.64 ps at SS in 1.2.1), the same at every
  table point, and no setting given to it moves this. The rest is the
  writer's slower timing of the long repeater chains across the top
  (``BUFx3`` stages at 90 to 140 ps slew). The early clock-to-output arcs
  equal the path within 0.01 ps below the step.
- The bank view's setup rise of ``br_slot[0]`` at SS, 2.16 ps above the
  routed bank at the grid's largest clock slew (160 ps); at the slews of
  the eight placements it lies 1.38 to 1.84 ps above. Its cause was not
  traced.

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64``. Each has
one Liberty view, at a typical corner (0.7 V, 25 C), which the flow uses at
every corner, and no layout. Every path through an SRAM is therefore an
estimate at SS and FF, and the SRAM power is the assumed 4 mW per 256x128
and 2.5 mW per 256x64. The sensor's views were written from the analog
sheet, which gives the size, the clock and the 3 ns code timing. The rest
of them (typical and fast timing, pin loads and drive) was chosen as the
specification's section Sensor views lists, and its power is an assumed
1 mW. The power and drop figures above are estimates for the same reasons.

For chip sign-off, the SRAM and sensor cells must be replaced by the real
macros' layouts and views, and the block timed again with them.

What sign-off does not check
----------------------------

Sign-off judges the block within the scope that its report states. This
section lists what lies outside it: the checks that the report marks as
not applicable, the checks whose scope it narrows, and the analyses that a
chip team expects of a hard macro and that this project does not make, each
with its reason and with what stands in. A chip team should plan its own
runs for every row whose last column says nothing stands in.

Checks that do not apply
~~~~~~~~~~~~~~~~~~~~~~~~

In a release run sign-off marks these checks as not applicable, with the
reason that its report gives (``report.json`` of s11 and g06). No other check and
no item within a check has a status other than pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Configurations
     - Reason in the report
   * - ``frozen``
     - all four
     - the configuration freezes nothing
   * - ``antenna``
     - all four
     - the kit has no antenna rules
   * - ``rebuilt``
     - all four
     - no ``[[rebuilt]]`` view is listed
   * - ``levels``
     - ``pb_bank``, ``pb_bank_1200``
     - no macro is a hardened block with a gds and no netlist
   * - ``goals``
     - ``pb_bank``, ``pb_bank_1200``
     - no ``[[goal]]`` has a bound
   * - ``faults``
     - all four
     - no ``[[fault]]`` is listed for this run

``record`` is also not applicable in a run made with ``--record`` (as
``make record`` does), which writes the figures to ``runs/signoff.csv``
instead of comparing them. At the top, ``levels`` reads the bank's report
and ``goals`` holds the workload's throughput and latency and the die area
to their bounds, so both pass there.

The kit has no antenna rules: no LEF of the platform, its technology LEF
``asap7_tech_1x_201209.lef`` included, holds an ``ANTENNA`` statement, and
the contents of the kit's design rule manual (``asap7_drm_201207a.pdf``)
list physical rules only (sections 3.1 to 3.19). Nothing stands in, so the
chip's own antenna check must cover the block's GDS.

Checks with a narrower scope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What its report leaves out
   * - ``drc``
     - The deck runs on a sample of windows (42 of the bank's 208 and 526
       of the top's 2,627). Markers in rules that stock blocks break too
       are counted and not judged. The SRAMs and the sensor are taken as
       their LEF pins.
   * - ``lvs``
     - ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the
       cells' pins and no device is extracted. At the top the banks are
       traced to their pins and not checked inside.
   * - ``corners``
     - One set of RC rules serves every corner (see RC corners below), so
       the check's slow and fast corners differ in their libraries only.
   * - ``electrical``
     - Neither Liberty nor the SDC limits fanout.
   * - ``equiv``, ``rtl``
     - Compared with ``scan_en`` at 0 and without the ``scan_out`` ports.
   * - ``slack``
     - Paths through the SRAMs are estimates, since their view is typical
       only. The top times the banks and the sensor through their Liberty
       views; ``make flat-timing`` times them flat.
   * - ``exceptions`` (top)
     - The scan ports' multicycle paths in ``flow/pb_top/pb_top_func.sdc``
       are not proved by sign-off. ``make scan-paths`` proves the structure
       that they rely on (section Scan).
   * - ``power``, ``ir``
     - Activity comes from a simulation without cell delays, so glitch
       power is left out. The SRAMs' and the sensor's power is assumed, and
       the drop is static, with ideal supplies at the bump sites (top) or
       at the bank's pin shapes.

Analyses that the project does not make
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Analysis
     - Why it is not made
     - What stands in
   * - RC corners
     - the kit has one set of extraction rules
     - nothing. The 5% derates on net delays cover on-chip variation only,
       and the coupling bound does not stand in for RC corners.
   * - crosstalk delay and noise
     - the timer has no crosstalk analysis
     - ``make coupling-bound``, a first-order bound on coupling delay; no
       noise (glitch) analysis
   * - signal electromigration
     - no tool here checks the currents of signal nets, and the kit states
       no limit
     - nothing
   * - electromigration of the grid
     - the kit states no current density limit
     - ``make grid-currents`` gives the grid's currents, without a limit
   * - dynamic drop
     - the drop solver is static only
     - sign-off's static drop at the workload's average power
   * - SRAM and sensor timing at each corner
     - the SRAMs have one typical view, and the sensor's sheet gives one
       timing figure
     - 10% derates on the SRAMs' delays and checks, and the sheet's 3 ns
       at SS
   * - derates by depth or distance
     - the kit's Liberty has no tables for them
     - flat 5% derates and the clock uncertainty

RC corners
  SS, TT and FF share one extraction. Sign-off extracts each level once
  with the platform's ``rcx_patterns.rules`` and writes the same file for
  the three corners, so the three SPEFs of a configuration have one MD5,
  and the hand-off's three SPEFs of a level do too. The rules file holds a
  single density model, OpenROAD's ``get_model_corners`` finds no named
  corner in it, the platform's ``config.mk`` names no other rules file, and
  its ``setRC.tcl`` gives one resistance and capacitance per layer. The kit
  thus offers no minimum or maximum RC, and ``corners`` passing means the
  library corners only. The wire capacitance is the same at every corner
  (81.73 pF in the bank and 404.02 pF at the top in g03, 406.98 pF on the
  top of g06).

Crosstalk
  Sign-off's extraction keeps coupling capacitance above 0.1 fF as
  coupling and grounds the rest, and its timer counts each coupling
  capacitor as grounded, so no timing figure in these notes includes a
  delay change from a switching neighbour. OpenSTA 3.1.0 lists no crosstalk
  delay or noise command. Section Coupling bound gives a first-order bound.

Signal electromigration
  The installed OpenROAD lists no command that checks the currents of
  signal nets, and the kit states no limit. No LEF of the platform holds
  ``DCCURRENTDENSITY`` or ``ACCURRENTDENSITY``, none of the 106 Liberty
  files in ``lib/NLDM`` (the SRAMs' included) has an electromigration group
  or ``em_max_toggle_rate``, and the design rule manual has no such section.
  No figure was made.

Dynamic drop
  OpenROAD's ``analyze_power_grid`` solves the grid for average currents,
  and none of its options takes a time step, a waveform or a vector. The
  static drop of sign-off's ``ir`` check stands in (section Supplies and
  bumps). Supply noise from simultaneous switching, and the decoupling that
  would meet it, are not analysed.

One-corner views of the SRAMs and the sensor
  The SRAMs' Liberty (the platform's ``fakeram_256x128.lib`` and
  ``fakeram_256x64.lib``) has one operating condition, ``tt_1.0_25.0``,
  which sign-off reads at SS, TT and FF alike. The bank's SDCs and
  ``scripts/flat_timing.sdc`` give the SRAMs 10% derates (0.90 early and
  1.10 late on their delays, 1.10 on their setup and hold) instead of the
  logic's 5%. The sensor has three views, but only its size, its clock and
  the 3 ns code timing at SS come from the analog sheet. Section What the
  models rest on gives the rest.

Derates without depth or distance
  The SDCs set flat derates: the bank 0.95 early and 1.05 late, which
  OpenSTA applies to cell and net delays alike, and the top 0.95 and 1.05
  on cell and net delays. None of the kit's Liberty files holds
  ``ocv_derate`` or ``ocv_sigma`` tables, and the platform holds no AOCV
  tables. The flat 5% and the clock uncertainty (30 ps for setup, 10 ps for
  hold) stand in.

Coupling bound
~~~~~~~~~~~~~~

``make coupling-bound`` gives a first-order bound on what coupling could do
to the layouts. It is not a crosstalk analysis with timing windows, and it
stands on the one nominal extraction. Each level is extracted again from
sign-off's layout with sign-off's rules file and via resistances and no
coupling threshold. Each session then times it with late parasitics at
twice every coupling capacitance (each neighbour switching against the
victim) and early parasitics at none (each neighbour switching with it), so
that the launch and capture branches of a clock take opposite factors while
the common path's pessimism is still removed. At a factor of 1 the sessions
must give sign-off's figures. The port budgets count from a register clock
pin that the SDC picks with sign-off's parasitics, and that pin's arrival
then moves with the factor like any other clock pin, so an input's setup
at the bound already pays for its reference's later clock.

On the layouts of 1.2.2 (g06; run cb_rel on those of 1.2.1 is in run
record g05) sign-off's SPEF had grounded 1.6% of the bank's coupling (867
of 55,492 fF) and 9.8% of the top's (25,119 of 255,316 fF), and at a factor
of 1 the sessions gave sign-off's worst slacks within 0.67 ps. Worst slack
per level in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Factor 1
     - Bound
   * - bank
     - setup at SS, 1.0 GHz
     - +29.5
     - -40.6
   * - bank
     - setup at SS, 833 ps
     - +12.5
     - -113.7
   * - bank
     - hold at FF, both modes
     - +5.5
     - -29.9
   * - top
     - setup at SS, 1.0 GHz
     - +184.3
     - -115.4
   * - top
     - setup at SS, 833 ps
     - +17.3
     - -282.4
   * - top
     - hold at FF, both modes
     - +2.4
     - -109.1

At 833 ps most path classes of the top fall short at the bound: the
crossbar by -243.7 ps, the register port by -221.3 ps, the write result to
the handle queue by -192.5 ps and the write ports' inputs by -103.7 and
-75.4 ps, while the read data outputs keep +107.8 ps and more. The main
term is the clock, not the data wire: on the worst scan link and the worst
register link at FF the capture clock arrives 105.5 and 113.6 ps later at
the bound than with no coupling on any net (31.2 and 36.6 ps in the bank),
while most data stages move by a few ps to a few tens of ps. The top of
1.2.1 bounded at -269.9 ps at 833 ps, with those capture clocks 83.7 and
86.7 ps later; the top of 1.2.2 was laid out anew, its clock tree with it. The report
(``build/coupling_bound/coupling_bound.rst``) lists the worst paths of each
short class with the victim net, its routed length by layer, its coupling
share and the delay change. A shielded or double-spaced rule on the clock
nets would take most of the clock's share out of every class at once, at
about 45,750 um of extra track at the top and 10,696 um in each bank. The
layouts were kept; a later job decides from these numbers.

Paths into and out of a bank are not bounded. In the top's own sessions a
bank is its Liberty view, whose tree the factor does not reach, and the
flat sessions that would bound them stop on a check of their merged SPEF,
which leaves 9,176 drivers of top nets that reach a bank pin without the
bank's loads (run record g05).

Currents in the supply grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``ir`` check writes the current of every resistor of each supply
net (``ir/NET.current.csv``) but judges only the drop. ``make grid-currents``
reads these files with the strap widths of the routed DEF's special nets
and the macros' LEF pins, and writes the largest current per um of width
on each layer and per cut of each via layer to ``build/grid_currents/``.
The solver splits a wide strap into lanes and writes each current without
its direction, so the script adds the lanes' currents through each
cross-section of a strap. That bounds the strap's current from above and
is exact where the lanes flow the same way. The target fails on a missing
or unreadable file and where the largest current differs from the one that
the solver's log gives.

The currents come from the workload's average power at TT, 0.7 V and
25 C. The kit states no current density limit for any layer or via, so the
figures are given without one, and the chip team should hold them against
its foundry's limits at its own temperature. The largest current per um of
width, the worse of ``VDD`` and ``VSS`` (the top of g06; the bank's from
g05a, on the same bank layout):

.. list-table::
   :header-rows: 1

   * - Level
     - Layer and shape
     - Width (um)
     - 1.0 GHz (mA/um)
     - 1.2 GHz (mA/um)
   * - top
     - M1 rails
     - 0.018
     - 0.98
     - 1.18
   * - top
     - M2 rails
     - 0.018
     - 1.37
     - 1.64
   * - top
     - M5 straps
     - 0.120
     - 1.41
     - 1.67
   * - top
     - M6 supply pins of the banks
     - 0.288
     - 9.98
     - 11.93
   * - top
     - M7 straps
     - 0.544
     - 4.03
     - 4.82
   * - top
     - M8 straps
     - 1.6
     - 1.57
     - 1.88
   * - top
     - M9 straps
     - 1.6
     - 3.44
     - 4.11
   * - bank
     - M1 rails
     - 0.018
     - 0.76
     - 0.91
   * - bank
     - M2 rails
     - 0.018
     - 1.02
     - 1.23
   * - bank
     - M4 supply pins of the SRAMs
     - 0.096
     - 1.45
     - 1.74
   * - bank
     - M5 straps
     - 0.120
     - 2.32
     - 2.77

The banks' M6 supply stripes carry the densest current, 2.87 mA in
0.288 um at 1.0 GHz, beside the top's M6 to M7 vias on them. Only the top's
analysis sees it, since the bank's own analysis takes those stripes as its
ideal sources. The largest current per cut is 0.31 mA in the bank's M5 to
M6 vias at 1.2 GHz, and ``VDD_SENSOR`` stays under 0.6 mA/um on every
layer.

Hand-off views
--------------

``make handoff`` writes the hand-off to ``build/handoff/``, and
``make signoff`` runs it after its checks, so the views come from layouts
that have just passed. ``make check-handoff`` then reads the hand-off's own
files: every LEF pin on its layer and rectangle of the routed DEF, the south
pins in the neighbours' order, the supply pins on M8 and M9 only, each SDC
timed against sign-off's slacks (within 0.5 ps), every arc of the SS, TT
and FF models against the routed top (within 2 ps, or listed as pending),
and the scan description against two traces of the chains. Each part was
seen to fail on a damaged copy (run record s07). In 1.1 the arc check
failed the two pending rows of 1.0.1 that no longer held an arc over the
budget, and they were removed. ``make signoff`` fails where the
check fails.

No file of the hand-off holds a date, host name, absolute path or run time,
so two builds of one commit give the same files byte for byte. The flow
writes the GDS of both levels with its time stamps cleared, the SPEFs are
sign-off's with the date line left empty, and each SDC names its layout by
the routed DEF's MD5 but not the commit. ``manifest.rst`` names the commit
and lists every file with its size and MD5, and
``make handoff-sums HANDOFF_OTHER=<folder>`` compares a second build's
hand-off with this one file by file. The kit's sequential libraries in
``lib/kit/`` keep the kit's own dates in their headers.

.. list-table::
   :header-rows: 1

   * - File
     - For
   * - ``gds/pb_top.gds``
     - the layout with the banks merged in. The sensor and the SRAMs are
       empty cells that the chip fills with the real macros.
   * - ``lef/pb_top.lef``
     - placement and routing: outline, signal pins, the supply pins on M8
       and M9 and the obstruction of M1 to M9
   * - ``lib/pb_top_{slow,typ,fast}.lib``
     - timing of the block as one cell at SS, TT and FF
   * - ``lib/pb_bank_{slow,typ,fast}.lib``
     - the bank views, to time the top netlist with the banks as cells, as
       sign-off does
   * - ``lib/kit/``
     - the kit's sequential libraries at SS, TT and FF as sign-off reads
       them, without the clock gates' ``when`` conditions, so that the
       registers behind a gate are timed in shift
   * - ``netlist/pb_top.v``, ``netlist/pb_bank.v``
     - the routed netlists, for flat timing, LVS and gate-level simulation
   * - ``spef/pb_top_{SS,TT,FF}.spef``, ``spef/pb_bank_{SS,TT,FF}.spef``
     - sign-off's extraction. ASAP7 has one set of RC rules, so the three
       files of a level are alike.
   * - ``sdc/pb_top_{func,shift}_{SS,TT,FF}.sdc``,
       ``sdc/pb_top_func_1200_{SS,TT,FF}.sdc``
     - the block's constraints by mode and corner, stand-alone, for the
       budgets and exceptions; ``func_1200`` is the functional mode of the
       1.2 GHz grade
   * - ``scan/``
     - ``pb_top.stil``, ``pb_top_chains.csv`` and ``protocol.rst``, the scan
       chains for pattern generation
   * - ``budgets.rst``, ``budgets_1200.rst``
     - port budgets and the insertion delays measured on these layouts, with
       the bank budgets of each grade
   * - ``sensor/``
     - ``pvt_sensor.lef``, ``pvt_sensor_{slow,typ,fast}.lib`` and
       ``pvt_sensor.sv``, for flat runs and simulation of the chip
   * - ``pins.csv``
     - the pins in edge order, for the neighbours' pin plans
   * - ``manifest.rst``
     - the commit, and the hand-off's files with their sizes and MD5 sums
   * - ``check.log``
     - the check of the views against the routed layout

To time the block flat in OpenSTA, the netlists are read with the kit's,
the SRAMs' and the sensor's Liberty views, and each bank instance gets the
bank's SPEF, as ``scripts/flat_timing.tcl`` does::

    read_verilog pb_top.v
    read_verilog pb_bank.v
    link_design pb_top
    read_spef pb_top_SS.spef
    foreach bank [get_cells -hierarchical -filter "ref_name == pb_bank"] {
        read_spef -path [get_full_name $bank] pb_bank_SS.spef
    }

To time it as sign-off does, with the banks as cells, only the top's netlist
is read, with the bank views in ``lib/``, the sequential libraries of
``lib/kit/`` in place of the kit's and the SDC of the corner, as
``scripts/handoff/check_sdc.tcl`` does::

    read_liberty pb_bank_slow.lib
    read_liberty pvt_sensor_slow.lib
    read_verilog pb_top.v
    link_design pb_top
    read_spef pb_top_SS.spef
    read_sdc pb_top_func_SS.sdc
