h01 to h08: hold buffers recovered at their causes
===================================================

Release 1.0.1 carried 47,054 hold buffers in the flat design, 3,899 in each
bank and 15,862 at the top, a fifth of its routed logic cells. Both levels
ended with about 20 ps of hold slack at FF, the flow's round hold margin.
This record counts where those buffers went, names the causes, and gives the
runs that recovered them. The RTL and the testbench did not change.

Where the buffers went in 1.0.1
-------------------------------

``make hold-breakdown`` follows each chain of hold buffers on a routed level
to the endpoints it serves and classes them. It then times each endpoint at
FF with sign-off's parasitics and constraints, and gives the slack it would
have without its buffers (slack less the delay that the chain adds on its
worst path, a first-order estimate). A buffer is spare where every endpoint
it serves would keep the flow's margin without its chain. On 1.0.1's
layouts (s07), against a margin of 20 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Bank buffers
     - Bank spare
     - Top buffers
     - Top spare
   * - scan links within one clock gate
     - 706
     - 3
     - 1,946
     - 69
   * - scan links across clock gates
     - 2,143
     - 20
     - 2,188
     - 57
   * - scan inputs from ``scan_in``
     - 9
     - 0
     - 6
     - 0
   * - registers behind input ports
     - 877 (``bw_``, ``br_``, ``rst_n``)
     - 0
     - 7,659 (``wr0_``, ``wr1_``), 323 (others)
     - 2
   * - bank input pins
     - 
     - 
     - 54
     - 33
   * - registers behind the bank beats (crossbar and others)
     - 
     - 
     - 318
     - 283
   * - SRAM inputs
     - 161
     - 33
     - 
     - 
   * - output ports
     - 
     - 
     - 1,344
     - 1,344
   * - register to register and other
     - 3
     - 0
     - 2,024
     - 276
   * - total
     - 3,899
     - 56
     - 15,862
     - 2,064

What each class needs, as the median of its endpoints, split into the
capture clock's skew against the launch, the spread between early and late
clocks that the Liberty pin capacitance ranges leave without derates, the
derates on the clock paths that launch and capture do not share, the port's
reference register against the capture, the 10 ps uncertainty, the flow's
margin, and the rest (hold time less data delay). In ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Need
     - Skew
     - Spread
     - Derate
     - Reference
     - Uncertainty
     - Margin
     - Rest
   * - bank: scan across gates
     - 9.6
     - 0.1
     - 4.9
     - 4.9
     - 0
     - 10
     - 20
     - -28.4
   * - bank: ``bw_`` inputs
     - 14.3
     - 0
     - 6.8
     - 11.8
     - -1.3
     - 10
     - 20
     - -33.7
   * - top: scan within one gate
     - 1.8
     - 0
     - 0.4
     - 0.2
     - 0
     - 10
     - 20
     - -29.6
   * - top: scan across gates
     - 14.8
     - 0.2
     - 6.5
     - 11.4
     - 0
     - 10
     - 20
     - -31.9
   * - top: ``wr1_`` inputs
     - 79.0
     - 0
     - 20.0
     - 33.9
     - 2.6
     - 10
     - 20
     - -7.3
   * - top: crossbar behind the banks
     - -11.4
     - 118.7
     - 3.9
     - 8.8
     - 0
     - 10
     - 20
     - -173.1
   * - top: register to register
     - 6.0
     - 5.2
     - 6.7
     - 11.3
     - 0
     - 10
     - 20
     - -47.1

Of the scan links between two flops, 892 of 3,555 in the bank and 4,311 of
6,842 at the top shared a clock leaf. The hold buffers cost 310.7 um2 in the
bank (9.7% of its cell area) and 1,329 um2 at the top (16.6%). Of sign-off's
power at TT with the workload they took 0.43 mW of the bank's 67.24 mW
(0.6%, or 6.3% of its standard cells' 6.75 mW) and 5.50 mW of the top's
599.75 mW (0.9%, or 9.0% of its own cells' 61 mW, the banks' power
counted in the banks), most of it internal power. The breakdown sums
sign-off's power per instance, which gives the SRAMs less than sign-off's
total counts for them, so shares are given against the standard cells and
against sign-off's total.

The causes, read from these tables:

- The flow's 20 ps margin is the largest part of every class's need. A link
  from one flop to the next on the same leaf keeps about 30 ps of
  clock-to-output and wire over its hold time, and needed a buffer only for
  the margin and the uncertainty.
- Scan links across clock gates add the skew, spread and derates of the two
  gated branches.
- The top's write port registers need 67 to 79 ps. Their input delays refer
  to a register clock, so no clock path is shared, and the spread and
  derates on the whole tree (338 ps at FF) cost 54 ps.
- The layout tool's hold repair pads ends that meet the margin narrowly, for
  wires to come. 2,064 of the top's buffers are spare, all 1,344 on the
  read data outputs among them.
- Registers behind the bank beats, which the count of 1.0's top put first,
  need no buffer at 20 ps of margin: the banks' own trees put 119 ps of
  skew on their side. Their 318 buffers are nearly all spare, so the bank's
  insertion delay against the top's branch was left as it is.

Fixes
-----

A level takes about three minutes from RTL to its routed layout here, so
each fix was judged on the routed layouts of both levels, with the counts
at global route and after routing and sign-off's slack and electrical
checks, and kept if it recovered buffers without losing the floors of
setup.

- Scan chains keep each clock gate's flops together at the stitch, in the
  order of the stripe's route, and are ordered by tree leaf within each
  gate after the tree is built and before hold repair
  (``flow/common/scan_reorder.tcl``). Chains keep their ports, lengths and
  flops, and no chain mixes clocks.
- The hold margins come from a derivation (specification, section Layout
  margins): 5 ps in the bank and 6 ps at the top, against 20 ps. Setup
  margins aim at the floors: 12 ps in the bank (0 before) and 22 ps at the
  top (15 before).
- Hold repair pads only the ends that miss the margin
  (``tools/hold_repair.tcl``), after the tree, on global routes and on the
  routed layout.
- The top's flow times every bank input against its port budget through a
  budget view of the bank (``scripts/budget_view.py``), in place of 25 ps of
  extra hold uncertainty at the bank clock pins.
- The top's clock tree is built of LVT buffers, since every input port path
  pays the derates on the whole tree.

Runs
----

Hold buffers on the routed level, and sign-off's worst slack from
``signoff run --only slack,electrical`` (ps). The commit messages of the
fixes call runs h4 and h7 t4 and t7.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Bank buffers
     - Top buffers
     - Sign-off setup / hold, bank
     - Sign-off setup / hold, top
     - Flat timing
   * - s07
     - release 1.0.1
     - 3,899
     - 15,862
     - +15.0 / +19.7
     - +20.0 / +19.3
     - +19.1 / +17.8, budgets met
   * - h1
     - stitch by gate, order by leaf (bank at global route)
     - 2,376
     -
     -
     -
     -
   * - h2
     - margins: hold 5, setup 12 (bank) and 22 (top)
     - 1,158
     - 9,819
     - +26.9 / +6.2
     - +31.5 / +5.3
     - input budgets fail: 807 of 800 ps, held 26.4 of 30 ps
   * - h3
     - budget views of the bank at the top
     - 1,158
     - 13,158
     -
     - +42.7 / +3.3
     - budgets met
   * - h4
     - repair pads only ends that miss; top tree in LVT
     - 796
     - 7,038
     - +27.5 / +5.0
     - +67.0 / +0.8
     - +57.7 / +1.5, budgets met
   * - h5
     - bank without hold repair after the tree
     - 1,113
     -
     -
     -
     -
   * - h6
     - top without hold repair after the tree
     -
     - 8,005
     -
     -
     -
   * - h7
     - top hold margin 6 ps
     - 796
     - 7,786
     - +27.5 / +5.0
     - +70.3 / +1.8
     - +57.7 / +3.0, budgets met

h2 lowered the margins alone, with the bank views as they were. The bank
views let the top take 807 ps of an input's 800 ps and deliver an input
26.4 ps after the mean arrival against 30, while both levels passed
sign-off: the views ask of each input only what the bank's own wire needs.
h3 gave the top budget views, which met the budgets in flat timing but cost
3,300 buffers at the top. h4 turned
that padding off and built the top's tree in LVT (latency at FF 370 ps mean
in flat timing, against 382 ps in h3). Sign-off then found 0.8 ps of hold
where the flow saw 5.7 ps, on the crossbar registers behind bank 3, whose
clock the flow's extraction reads about 4.5% early. h5 and h6 left hold to
global routing, whose estimates over-padded more than placement did, and
were undone. h7 raised the top's margin to 6 ps, which the derivation
supports.

Results
-------

The release run's figures (s08) replace these where they differ.

h8 is ``make record`` on the final layouts (bank h4, top h7), with
sign-off's full run of both levels, every project check and the hand-off.
Both levels give ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (s07)
     - 1.1 (h8)
   * - hold buffers, bank (each)
     - 3,899
     - 796
   * - hold buffers, top
     - 15,862
     - 7,770
   * - hold buffers, flat
     - 47,054
     - 14,138
   * - routed logic cells, bank (each)
     - 21,405
     - 18,352
   * - routed logic cells, top
     - 65,937
     - 56,548
   * - routed logic cells, flat
     - 237,177
     - 203,364
   * - cell area, bank and top (um2)
     - 3,213.9 and 8,021.9
     - 2,976.8 and 7,278.9
   * - power at TT with the workload, bank and top (mW)
     - 67.24 and 599.75
     - 67.05 and 596.45
   * - hold buffers' power, bank and top (mW)
     - 0.43 and 5.50
     - 0.20 and 2.75
   * - setup WNS at SS, bank, top, flat (ps)
     - +15.0, +20.0, +19.1
     - +27.5, +70.3, +57.7
   * - hold WNS at FF, bank, top, flat (ps)
     - +19.7, +19.3, +17.8
     - +5.0, +1.8, +3.0
   * - input budget left, worst placement: setup at SS, hold at FF (ps)
     - 45.9, 4.9
     - 55.2, 20.9
   * - top ``clk`` latency, mean at SS and FF (ps)
     - 565.2, 338.3
     - 567.6, 372.0
   * - bank ``clk`` latency, mean at SS and FF (ps)
     - 212.4, 119.1
     - 232.4, 135.7
   * - utilization, flat
     - 51.7%
     - 50.7%
   * - scan links on one leaf, bank and top
     - 892 of 3,555, 4,311 of 6,842
     - 3,143 of 3,555, 6,564 of 6,842

The targets of the release: at most 1,949 hold buffers a bank and 7,931 at
the top, met with 796 and 7,770. Setup stays above the floors at every level
(at least +10.0, +15.0 and +14.1 ps), hold is positive everywhere with the
10 ps uncertainty, and power fell at both levels. The die is unchanged.

Of the top's 7,770 buffers, 7,335 now serve the write port registers, each
needing 61 to 62 ps as a median: 13 ps of spread and 37 ps of derates over
the whole tree, with the 10 ps uncertainty and 6 ps of margin. Only 2 of the
top's scan links and 22 of a bank's carry a buffer.

What is left
------------

- The top's write port registers still take 7,335 of the top's 7,770
  buffers. Their need is the spread and derates of a 372 ps tree at FF,
  which only a shorter tree or an earlier clock at those registers would
  reduce. The LVT tree did not shorten it at FF (338 ps in 1.0.1), and an
  earlier clock at the port registers was not tried.
- The top's hold at FF is +1.8 ps in sign-off, on the crossbar registers
  behind bank 3, where the flow's extraction sees 6.3 ps.
- Placement estimates read the top's port paths up to 25 ps worse than the
  routed layout, so the repair after the tree pads them further than
  sign-off needs (32 ps kept at ``u_ingress0.port_beat[187]`` in h4, where
  5 would do). Leaving hold to global routing (h6) padded more.
- The slack without buffers is a first-order estimate, one path per
  endpoint. The spare counts are at FF only.
- ``make hold-margin`` compares the flow's extraction with sign-off's on
  1.0.1's layouts only. It was not run on the release 1.1 layouts.
- The top's detailed route in the working checkout (h8) differs from that
  of the clean checkouts. The release runs s08 and s09 reached global
  routing with results equal to h8's byte for byte, and then gave each
  other's routed DEF byte for byte but not h8's (7,777 hold buffers against
  7,770, slack within 0.1 ps). The bank's routes were equal everywhere. The
  cause was not found: the router's log differs only in its times and
  memory. The release's figures are s09's.
- The reorder of the scan chains stops with its own message on a scan input
  that comes from neither a flop nor a port through buffers, and with a
  plain Tcl error on a scan input left unconnected (seen on a bank layout
  with one input cut). It accepts only buffers between two flops of a
  chain.
