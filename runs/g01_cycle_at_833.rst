g01: where the cycle goes at 833 ps
===================================

The 1.2 GHz grade runs ``clk`` at 833 ps on the layouts of release 1.1, with
the same 30 ps setup and 10 ps hold uncertainty and 5% derates, setup at SS
and hold at FF. This record lists every setup endpoint that fails at 833 ps
on those layouts, sorts them into classes by path, splits the worst path of
each class, and gives the setup and hold window of each top port group. It
changes nothing in the design. Its purpose is to show which fix each class
needs before any layout is run at the new period.

Inputs and commands
-------------------

The inputs are the layouts of release 1.1 (the working build h8, which
equals the release run s09 through global routing), timed by sign-off at
833 ps (runs ``so12/bank_base`` and ``so12/top_base``). Their DEFs equal h8's
apart from the header line, and at the top also the order of one group's
member list. The bank's view at the top is h8's abstract. The bank's port
budgets in that sign-off are the 1.0 GHz shares applied to 833 ps: inputs
666.4 ps after the mean clock, ``bw_valid`` 583.1 ps, and outputs 583.1 ps
before the edge. The top's port budgets are fixed times and did not change.

``scripts/cycle_classes.tcl`` loads one level from DEF and sign-off's SPEF,
reads the functional SDC with ``CLK_PERIOD_PS=833``, and times it as
sign-off does. At SS it lists the worst path of every endpoint under a
slack threshold and splits it. At FF it times the hold of each port group
with and without the hold buffers on its paths (the chain delay is taken
off the slack, as in ``make hold-breakdown``). ``scripts/cycle_classes.py``
sorts the endpoints into classes by startpoint and endpoint names and
writes the tables below. Each level ran three sessions: SS at 0 ps, SS at
170 ps and FF. ::

    make LEVEL=pb_bank cycle-classes CYCLE_SIGNOFF=$SO12/bank_base \
        CYCLE_DEF=$SO12/bank_base/layout/final.def CYCLE_SDC=$SDC/pb_bank_func.sdc \
        ASAP7_USE_VT='RVT LVT' CYCLE_RELEASE=$H8/signoff/pb_bank
    make LEVEL=pb_top cycle-classes CYCLE_SIGNOFF=$SO12/top_base \
        CYCLE_DEF=$SO12/top_base/layout/final.def CYCLE_SDC=$SDC/pb_top_func.sdc \
        BANK_VIEWS=$H8/pb_bank/abstract CYCLE_RELEASE=$H8/signoff/pb_top \
        CYCLE_FLAT=$FLAT833

``$SDC`` holds the two SDCs as sign-off read them, with the bank's
budgets of 1.0 GHz scaled to 833 ps; the checkout's bank SDC has budgets of
its own for 833 ps since. The bank's run names only RVT and LVT, since the
sign-off run holds no SLVT sequential library. Each level took 91 s (bank)
and 198 s (top) with two sessions of four threads side by side.

Flat timing is the run of ``make flat-timing`` at 833 ps on the same
layouts (``CLK_PERIOD_PS=833``, sessions ``func-SS`` and ``func-FF``), which
was not run again here.

Failing endpoints
-----------------

Both levels give exactly sign-off's figures: 2,438 endpoints under 0 ps and
-107.1 ps worst in the bank, 782 and -96.7 ps at the top. Flat timing finds
20,935 endpoints under 0 ps and -109.3 ps worst (eight banks and the top,
with the crossings). No endpoint falls in the class "other" at either level.

Bank, setup at SS (ps; the last two columns count endpoints):

================================  ======  ==========  ============
Class                             Worst   Under 0 ps  Under 170 ps
================================  ======  ==========  ============
row allocation                    -107.1  1,726       2,702
SRAM write data and address       -81.6   673         1,104
bank read                         -76.8   37          427
write meta and length             -21.9   1           36
request bus                       -5.9    1           15
write bus data                    6.4     0           512
scan ports                        5.7     0           8
port ``rst_n``                    28.0    0           1
bank status and write steer       53.6    0           10
write result to the handle queue  55.3    0           12
crossbar                          58.5    0           555
all                               -107.1  2,438       5,382
================================  ======  ==========  ============

Top, setup at SS, with the bank's own view at its pins (ps):

================================  =====  ==========  ============
Class                             Worst  Under 0 ps  Under 170 ps
================================  =====  ==========  ============
write meta and length             -96.7  16          254
hd_ready into the handle queue    -95.4  59          60
port ``reg_``                     -83.9  10          43
register port                     -82.8  33          154
crossbar                          -82.0  318         1,424
write result to the handle queue  -56.8  240         486
write bus data                    -54.1  92          3,572
port ``rq0_``                     -52.0  5           21
bank status and write steer       -47.5  3           44
port ``rq1_``                     -35.7  4           18
request bus                       -15.2  2           70
port ``wr1_``                     5.6    0           555
port ``rst_n``                    13.9   0           1
port ``hd1_``                     26.0   0           17
port ``wr0_``                     32.8   0           555
port ``hd0_``                     47.6   0           17
port ``rd1_``                     68.1   0           283
port ``rd0_``                     100.6  0           180
all                               -96.7  782         7,754
================================  =====  ==========  ============

The worst paths:

================================  ===================================================  ======================================================
Class                             Startpoint                                           Endpoint
================================  ===================================================  ======================================================
row allocation                    ``read_row[4]``                                      ``u_alloc.free_rows[7]``
SRAM write data and address       ``u_alloc.entry_tail[6]``                            ``u_data_sram_3.u_macro/wd_in[85]``
bank read                         ``u_data_sram_2.u_macro/rd_out[12]``                 ``u_read_rotate.beat_parity_error``
write meta and length (bank)      ``bw_valid``                                         ``u_write_gate.u_icg/ENA``
request bus (bank)                ``br_slot[1]``                                       ``read_fits``
write meta and length (top)       ``u_ingress1.port_beat[53]``                         ``u_ingress1.beat_meta[23]``
hd_ready into the handle queue    ``hd0_ready``                                        ``u_handle_return.g_queue[0].stored[3]``
port ``reg_``                     ``reg_req``                                          ``u_regs.access_valid``
register port                     ``u_egress_xbar.read_beat_event[0]``                 ``u_regs.counter[95]``
crossbar                          ``g_bank[0].u_bank/bd_data[280]``                    ``u_egress_xbar.g_port[1].west_beat[280]``
write result to the handle queue  ``g_bank[0].u_bank/ba_row[6]``                       ``u_handle_return.g_queue[0].entry[8][9]``
write bus data                    ``u_ingress0.beat_data[369]``                        ``g_bank[7].u_bank/bw_data[369]``
port ``rq0_``                     ``rq0_handle[1]``                                    ``u_read_issue.port_ready[0]``
bank status and write steer       ``u_read_issue.port1[1]``                            ``u_write_bus.g_tap[0].u_tap/select[1]``
port ``rq1_``                     ``rq1_valid``                                        ``u_read_issue.port1_valid``
request bus (top)                 ``u_read_issue.issue[29]``                           ``g_bank[0].u_bank/br_slot[2]``
================================  ===================================================  ======================================================

Flat timing gives the crossings and the bank port budgets. Across the bank
pins the worst setup slack is -78.1 ps (into bank 0), and 11 budgets are
overrun:

================================  ==========================  ======  =====  =====
Class at the bank pins            Worst port                  Budget  Used   Left
================================  ==========================  ======  =====  =====
write bus data                    bank 7, ``bw_data``         666.4   744.8  -78.4
request bus                       bank 2, ``br_slot``         666.4   675.9  -9.5
write result to the handle queue  bank 3, ``ba_row``          249.9   257.4  -7.5
crossbar                          bank 1, ``bd_data``         249.9   254.4  -4.5
bank status and write steer       bank 5, ``bs_free_rows``    249.9   252.5  -2.6
================================  ==========================  ======  =====  =====

Inputs count from the mean clock arrival at the bank's registers to the
arrival at the pin, and outputs from that mean to the data leaving the pin.
Inside every bank the worst path is a row allocation path at -109.3 ps,
against -107.1 ps for the bank alone.

A path with less than 167 ps of slack at 1.0 GHz fails at 833 ps when both
its ends are registers, and this holds exactly. Release 1.1's sign-off at
1.0 GHz has 851 top endpoints under 170 ps, and the 782 failing ones here
are all among them (the other 69 had 167 to 170 ps). In the bank it has
3,735, of which the 2,438 failing ones here are a part. Of the rest, 1,147
are port endpoints, which lose only a share of the cycle because the bank's
budgets scale with the period (33 ps on inputs, 50 ps on outputs), and 150
had 167 to 170 ps.

Split of the worst paths
------------------------

Period less slack is the sum of the columns from Launch to Derate. Launch
is the clock-to-output of the launching register or macro, or the input
delay for a port. Cells include the input driver that the SDC sets on a
port. Setup is the setup time at the capturing pin, or the output delay for
an output port. Skew is the launch latency less the capture latency less
the reconvergence credit, all without derates, and Derate is what the 5%
derates add to that clock term. A port path shares no clock with its
reference register and so gets no credit.

Bank (ps):

================================  ======  ======  =====  =====  =====  ===========  =====  ======  ==============  ===============  ======
Class                             Slack   Launch  Cells  Wires  Setup  Uncertainty  Skew   Derate  Launch latency  Capture latency  Credit
================================  ======  ======  =====  =====  =====  ===========  =====  ======  ==============  ===============  ======
row allocation                    -107.1  81.9    744.2  26.4   31.1   30.0         14.0   12.4    246.1           205.0            14.7
SRAM write data and address       -81.6   72.0    664.8  69.6   55.0   30.0         5.2    18.0    255.4           223.6            8.7
bank read                         -76.8   239.8   511.3  92.8   17.9   30.0         6.5    11.6    258.7           223.4            17.3
write meta and length             -21.9   583.1   20.7   3.7    65.5   30.0         134.4  17.4    253.5           101.6            0.0
request bus                       -5.9    666.4   66.8   3.1    23.5   30.0         26.3   22.8    253.5           204.3            0.0
write bus data                    6.4     666.4   52.2   4.0    30.2   30.0         20.7   23.1    253.5           209.6            0.0
crossbar                          58.5    68.0    74.1   20.4   583.1  30.0         18.0   -19.1   252.4           253.5            0.0
================================  ======  ======  =====  =====  =====  ===========  =====  ======  ==============  ===============  ======

Top (ps). A bank's view holds the bank's own clock tree in its pin checks,
so at a bank pin the bank's mean latency at SS (222.8 ps) is moved from the
check to the capture or launch latency. Setup at a bank input then holds
the bank's own wire from the pin to its register, and Launch at a bank
output holds the bank's clock-to-output and wire to the pin.

================================  =====  ======  =====  =====  =====  ===========  =====  ======  ==============  ===============  ======
Class                             Slack  Launch  Cells  Wires  Setup  Uncertainty  Skew   Derate  Launch latency  Capture latency  Credit
================================  =====  ======  =====  =====  =====  ===========  =====  ======  ==============  ===============  ======
write meta and length             -96.7  113.2   723.8  8.2    21.3   30.0         17.5   15.7    611.4           526.5            51.7
hd_ready into the handle queue    -95.4  500.0   274.9  15.2   29.6   30.0         22.1   56.6    606.3           527.6            0.0
port ``reg_``                     -83.9  550.0   216.2  8.2    31.0   30.0         24.9   56.5    606.3           524.9            0.0
register port                     -82.8  114.6   724.8  3.5    32.6   30.0         2.6    7.7     596.1           524.0            61.8
crossbar                          -82.0  222.6   483.6  114.5  42.5   30.0         -3.3   25.0    571.8           525.9            24.2
write result to the handle queue  -56.8  191.6   492.1  106.9  46.1   30.0         -1.8   24.9    571.8           524.4            24.2
write bus data                    -54.1  100.8   467.0  128.1  108.8  30.0         26.4   26.0    608.8           532.1            24.2
port ``rq0_``                     -52.0  450.0   269.6  26.7   37.8   30.0         13.9   57.0    606.3           535.4            0.0
bank status and write steer       -47.5  128.7   589.7  45.3   40.4   30.0         9.1    37.2    600.3           529.8            24.2
port ``rq1_``                     -35.7  450.0   242.6  34.2   32.0   30.0         23.3   56.6    606.3           526.5            0.0
request bus                       -15.2  102.3   437.4  124.8  102.6  30.0         25.3   25.8    605.9           530.5            24.2
================================  =====  ======  =====  =====  =====  ===========  =====  ======  ==============  ===============  ======

Some lines of these paths from the timer's reports:

- Row allocation: 24 cells of 11 to 51 ps from ``read_row[4]`` through the
  free-row search, with 26 ps of wire in all.
- SRAM write data: the alignment select after ``u_alloc.entry_tail``, a
  tree of eight inverters and a buffer for its fanout, two more gates and
  two ``BUFx3`` to the SRAM pin, whose setup is 55 ps with the SRAM check
  derate.
- Bank read: the SRAM's clock-to-output of 239.8 ps (218 ps and the 10%
  SRAM derate), then eight XOR gates in series for the parity, 511 ps of
  cells, into ``beat_parity_error``. The 512 data bits of the beat pass.
  The 37 failing endpoints are the beat's 32 parity bits (512 to 543),
  which are rebuilt from the read data, the parity error flag, and four
  bits behind ``stage_good``.
- Write meta and length at the top: three ``FAx1`` full adders in series
  (103, 121 and 158 ps) and a compare, 724 ps of cells in ten stages.
- Register port: the event counter's carry runs through 22 gates, from
  ``read_beat_event`` to ``counter[95]``.
- Crossbar: ``bd_data`` leaves bank 0 at 222.6 ps after the bank's mean,
  then six ``AO21`` links of the west chain to port 1's register, with
  slews up to 162 ps on the long links.
- Write result: ``ba_row`` leaves bank 0 at 191.6 ps, then ten ``BUFx6f``
  repeaters of 35 to 55 ps and the queue's select, about 600 um.
- Write bus: ``beat_data`` of ingress 0 drives bank 7 through six ``BUFx3``
  repeaters of 54 to 100 ps each, with slews up to 125 ps, and the tap's
  ``AO22``. The write result path above crosses a similar distance with
  ``BUFx6f`` repeaters of half that delay.
- ``hd0_ready``: 500 ps input delay, then 275 ps of cells, of which three
  hold buffers take about 90 ps, into the queue's ``stored`` bits.

Port windows
------------

The window of a port group is its worst setup slack at SS plus its worst
hold slack at FF without hold buffers. It is the room that is left to share
between setup and hold by moving the group's budget or its hold buffers.
The setup slack counts the hold buffers' delay at SS. A negative window
cannot be mended by either, only by a shorter path (whose delays at SS and
FF differ less), a smaller clock derate or a narrower budget from the
neighbour.

Top (ps):

==============  =========  =====  ===========  ==========  ====================  ======
Group           Direction  Ports  Setup at SS  Hold at FF  Hold without buffers  Window
==============  =========  =====  ===========  ==========  ====================  ======
``wr0_``        in         553    32.8         13.8        -59.8                 -27.0
``wr0_``        out        1      144.9        97.7        97.7                  242.6
``wr1_``        in         553    5.6          13.0        -60.7                 -55.0
``wr1_``        out        1      107.2        109.3       109.3                 216.4
``rq0_``        in         33     -52.0        5.2         -44.5                 -96.5
``rq0_``        out        1      117.6        91.9        91.9                  209.5
``rq1_``        in         33     -35.7        4.6         4.6                   -31.0
``rq1_``        out        1      141.8        85.7        85.7                  227.5
``rd0_``        out        553    100.6        50.6        50.6                  151.3
``rd1_``        out        553    68.1         49.0        49.0                  117.1
``hd0_``        out        33     47.6         61.3        61.3                  108.9
``hd1_``        out        33     26.0         77.7        77.7                  103.6
``hd_ready``    in         2      -95.4        9.1         -33.4                 -128.8
``reg_``        in         42     -83.9        27.3        -50.7                 -134.6
``reg_``        out        33     55.9         54.0        54.0                  110.0
``rst_n``       in         1      13.9         30.2        30.2                  44.1
``sens_rst_n``  in         1      9,380.8      108.7       108.7                 9,489.4
scan            in         41     2,572.8      27.8        -73.5                 2,499.3
scan            out        41     2,419.3      74.7        74.7                  2,494.0
==============  =========  =====  ===========  ==========  ====================  ======

``hd0_`` and ``hd1_`` leave out ``hd0_ready`` and ``hd1_ready``, which make
up ``hd_ready``. Scan takes ``scan_in`` and ``scan_out``, whose paths have
the five cycles of a shift. The inputs of ``wr0_``, ``wr1_``, ``rq0_``,
``hd_ready``, ``reg_`` and scan rely on hold buffers, and those of
``rq1_``, ``rst_n`` and ``sens_rst_n`` have none. The bank's own groups,
against the sign-off budgets, are close to zero: ``bw_data`` -2.2, ``br_``
-1.8 and ``scan_in`` -4.3 ps, with every output group above 96 ps.

The derate on the unshared clock of a top port path is 56.5 to 57.0 ps at
SS, from a launch latency of 606.3 ps at the reference register. Paths
between top registers get 8 to 37 ps, and bank paths into registers 11 to
23 ps. Output ports gain about 20 ps instead, because the timer takes their
reference register's late arrival as the capture.

What each class asked for
-------------------------

These were read from the figures above, before any layout ran at 833 ps.
The fixes taken, and what the layouts of the 833 ps flow showed, are in run
record g02.

- Row allocation (bank, -107.1 ps): an RTL change. The free-row search
  takes 744 ps of cells in one cycle, with no wire to shorten.
- SRAM write data and address (bank, -81.6 ps): an RTL change, such as
  registering the alignment select, since 665 ps of cells stand before a
  55 ps SRAM setup.
- Bank read (bank, -76.8 ps): an RTL change that moves the parity rebuild
  and check out of the rotate cycle. The data bits themselves pass.
- Write meta and length: at the bank, a budget (``bw_valid`` into the clock
  gate, which the new 567 ps budget brings to about -5.8 ps) or an earlier
  gate clock. At the top, the cycle-1 meta logic needs synthesis at 833 ps
  or an RTL change to the full-adder chain.
- Request bus (bank -5.9 ps, top -15.2 ps): the new 650 ps bank budget
  clears the bank side (about +10.5 ps), and a flow target at 833 ps may
  clear the two top endpoints, whose path has 125 ps of wire.
- Write bus data (top -54.1 ps, 744.8 ps used of 666.4 ps): the top side
  overruns by 78.4 ps. Stronger repeaters from a flow target at 833 ps can
  take part of it, but with the new budget of 650 ps the overrun is
  94.8 ps, so it needs the RTL change that launches the bus nearer the
  banks.
- Write result to the handle queue (top -56.8 ps): an RTL change, a
  register between the far banks and the queue head, since the run is
  repeated with strong buffers already. The bank side also overruns its
  249.9 ps budget by up to 7.5 ps (flat), which is a budget of its own.
- hd_ready into the handle queue (-95.4 ps, window -128.8 ps): a budget
  from the neighbour or an RTL change that registers ``hd_ready`` at the
  pin. The 500 ps input delay does not scale with the period.
- Bank status and write steer (top -47.5 ps): a flow target at 833 ps, with
  an RTL change if the three endpoints stay.
- Crossbar (top -82.0 ps, 318 endpoints): an RTL change that shortens the
  west and east chains. The bank side uses up to 254.4 ps of its 249.9 ps
  budget.
- Register port (top -82.8 ps): an RTL change to the event counters' carry.
- Ports ``reg_``, ``rq0_`` and ``rq1_`` (-83.9, -52.0 and -35.7 ps, windows
  -134.6, -96.5 and -31.0 ps): budgets scaled to the period from the
  neighbour. The clock tree can give back part of the 57 ps derate, which
  alone is too little for ``reg_`` and ``rq0_``.
- Ports ``wr0_``, ``wr1_``, ``rd0_``, ``rd1_``, ``hd0_``, ``hd1_`` and
  ``rst_n``, and the scan ports: nothing at 833 ps.

Checks
------

- Each level's count and worst slack under 0 ps equal sign-off's sta.tsv
  of the same run, and the script fails when they differ.
- The list at 0 ps equals the list at 170 ps cut at 0 ps, endpoint by
  endpoint.
- Every split adds up to period less slack within 0.05 ps, and every
  capture edge derived from the SDC's uncertainty and the clock trails'
  reconvergence credit falls on a whole number of periods (none off).
- Both scripts were seen to fail on bad input. The Python script exits 1
  on a missing table, on a row with 19 fields against 20, on a slack of
  ``abc``, on a wider list with no endpoint, and on the flat report's line
  ``11 budgets are overrun``, which an early version did not parse. The Tcl
  script exits 1 on a missing LEF before it reads anything.

Not run or not read
-------------------

- Shift mode, TT, and hold at FF beyond the port groups were not timed.
  The hold without buffers is first order (four paths an endpoint, with
  the chain's delay taken off).
- Nothing was timed with the bank budgets for 833 ps of the specification
  (650, 400 and 583 ps). The figures given for them above are arithmetic,
  from a draft with 567 ps on ``bw_valid``.
- Flat timing was read, not run, and it gives crossings and budgets by
  bank, not endpoints by class. Its column "bank alone" shows the bank's
  1.0 GHz figure (27.5 ps), not the 833 ps one (-107.1 ps). An earlier
  version of its report, written without the SRAM libraries, listed 14,399
  violations; the tables use the later one.
- Sign-off's SPEF files for SS, TT and FF are one file, so every corner
  here uses the same extraction.
- Sign-off's setup.rpt and hold.rpt were not read.
