s13: the release run of release 1.2.3
=====================================

Release 1.2.3 comes from s13. ``make signoff`` was run on a fresh clone of
commit 277976c, placed beside the locked copy so that ``lock`` is compared
(the testbench included), with an empty ``HOME`` and an environment of
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` only. It built both
levels from RTL to GDS and views, ran the sign-off command on each level at
both grades with ``--release``, ran every check of the project, now with
``port-runs``, and then ``make handoff``, which wrote the hand-off and
checked it from its own files. It took 145 minutes and ended with exit
status 0. The sign-off command was version 1.6d. The machine was a fresh
one, with no build of an earlier session, so every stage ran. The clone's
``runs/signoff.csv`` holds g06's figures of the top and g03's of the bank.

The RTL of this commit mends three defects found at the ports (design
review, PR1 to PR3; commit 8ee6e3b). Both levels' synthesized netlists are
those of release 1.2.2 byte for byte (bank
7b52322419ae3d4caf32dd0edb05dc8f, top 5a1fea8052bd2ecdeaadc2015ce07e20),
as ``make synth-equivalence`` had proved against a build of 7b4e1e0 before
the run.

Verdicts
--------

Every line of the run's report for ``lock``, ``record`` and the checks that
do not apply, with the reason that the report gives, and the verdicts::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pb_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``coverage`` and ``mutants`` gave what they gave in s12: lines
100%, branches 99.4%, mutants 93.3% (28 of 30) and control mutants 95.0%
(19 of 20), with the same three survivors (integration notes, section
Mutants).

Routed DEFs and sign-off figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - MD5, s13
     - MD5, s12 (release 1.2.2)
   * - ``pb_bank``
     - e127dad56ebb1efbfc926842eea2d28f
     - e127dad56ebb1efbfc926842eea2d28f
   * - ``pb_top``
     - b7b0c7d5270f19c84a6e895a0b7a9d2b
     - b7b0c7d5270f19c84a6e895a0b7a9d2b

The layouts of release 1.2.2 stand; no ECO or metal change was made. Every
figure of ``runs/signoff.csv`` (17 of each bank configuration, 19 of each
top configuration) equals s13's ``report.json`` to the six digits that the
file keeps: setup at SS +29.6, +12.6, +184.3 and +17.3 ps, hold at FF +5.5
and +3.1 ps, power at TT 67.29, 80.43, 603.56 and 721.22 mW, ``pb_bank``,
``pb_bank_1200``, ``pb_top`` and ``pb_top_1200`` in turn, which are s12's.
So the figures in the integration notes, taken from g06 and g03, are the
release's. Sign-off's three SPEFs of a configuration have one MD5; the SPEFs
of the two grades of a level differ only in their date line (without it,
``pb_bank`` a3a8d360073c6572eff4ee363304efbb, ``pb_top``
bd328ee0f8cfcb1b6ad7794b957b1a43). s12's SPEF MD5s included that line, so
they were not compared.

Project checks
--------------

All passed (``make signoff-checks``), with the figures of s12:

- ``check-floorplan``, ``check-targets`` and ``cell-kinds`` of both levels:
  SLVT 25.8% in the bank, 27.1% at the top, 26.2% flat; utilization 50.9%
  flat; widest channel 2.08 um; 64,876 routed signal nets read and none
  across the sensor's keep-out; 250 and 6,524 hold buffers.
- ``scan-shift`` (4 chains and 3,559 flops in the bank, 41 chains and
  36,347 flops at the top), ``scan-paths`` and ``reset-check`` (121 cycles
  from the 16th cycle of ``rst_n``).
- ``flat-timing``: setup +183.0 ps at SS at 1.0 GHz and +16.0 ps at 833 ps,
  hold +3.0 ps at FF; at least 57.6, 38.2 and 17.7 ps of the bank input
  budgets left in every placement.
- ``port-runs`` (new): the benches of tops with 6, 7 and 8 banks and of
  shift between two stretches of checked traffic, in Verilator with
  assertions on and in poppy, eight runs, all passing.
- ``power-corners``: TT leakage equal to sign-off's in all four
  configurations; the block leaks 14.78, 10.08 and 9.78 mW at SS, TT and FF.
- ``sensor-timing``: codes +16,525.8 ps of setup at SS and +1,420.8 ps of
  hold at FF, the synchronizers' first stages +822.5 ps at 1.0 GHz,
  ``sens_rst_n`` +9,273.8 and +121.0 ps; 32 figures agree with sign-off's.
- ``grid-currents``: 9.98 and 11.93 mA/um on the banks' M6 supply pins at
  the top, at 1.0 and 1.2 GHz, the largest of any layer.
- ``coupling-bound``, the same summary as s12's:

::

    pb_bank: 55,492.5 fF of coupling, of which sign-off's SPEF grounded 866.7 fF (1.6%) with its threshold of 0.1 fF.
    pb_top: 255,315.9 fF of coupling, of which sign-off's SPEF grounded 25,118.5 fF (9.8%) with its threshold of 0.1 fF.
    At a factor of 1 the new extraction gives the worst slacks of sign-off's own SPEF within 0.67 ps, and sign-off's worst endpoints within 3.87 ps away from the bank pins and 13.45 ps at them.
    pb_top.func-SS-1000: worst setup slack 184.3 ps at factor 1, -115.4 ps at the bound.
    pb_top.func-SS-833: worst setup slack 17.3 ps at factor 1, -282.4 ps at the bound.
    pb_top.func-FF-1000: worst hold slack 2.4 ps at factor 1, -109.1 ps at the bound.
    pb_top.shift-FF-1000: worst hold slack 2.4 ps at factor 1, -109.1 ps at the bound.
    pb_bank.func-SS-1000: worst setup slack 29.5 ps at factor 1, -40.6 ps at the bound.
    pb_bank.func-SS-833: worst setup slack 12.5 ps at factor 1, -113.7 ps at the bound.
    pb_bank.func-FF-1000: worst hold slack 5.5 ps at factor 1, -29.9 ps at the bound.
    pb_bank.shift-FF-1000: worst hold slack 5.5 ps at factor 1, -29.9 ps at the bound.

The paths into and out of a bank are not bounded (integration notes,
section Coupling bound).

Hand-off
--------

::

    check-handoff: PASS (0 failed)
    check-handoff sdc: PASS (0 failed)
    check-handoff sdc: PASS (0 failed)
    check-handoff arcs SS: PASS (0 failed, 48 pending, 9660 arcs at 428023 points, over the budget 0 optimistic and 48 pessimistic, largest difference 3.86 ps; 25506 table points above an output's max_capacitance not compared)
    check-handoff arcs TT: PASS (0 failed, 227 pending, 9660 arcs at 433841 points, over the budget 0 optimistic and 227 pessimistic, largest difference 2.41 ps; 25525 table points above an output's max_capacitance not compared)
    check-handoff arcs FF: PASS (0 failed, 149 pending, 9660 arcs at 443426 points, over the budget 0 optimistic and 149 pessimistic, largest difference 2.25 ps; 25526 table points above an output's max_capacitance not compared)
    check-handoff bank-arcs writer SS: PASS (0 failed, 1 pending, 41328 arcs at 237626 points, over the budget 0 optimistic and 1 pessimistic, largest difference 2.16 ps; 29070 table points above an output's max_capacitance not compared)
    check-handoff bank-arcs writer TT: PASS (0 failed, 0 pending, 41328 arcs at 238898 points, over the budget 0 optimistic and 0 pessimistic, largest difference 1.34 ps; 28320 table points above an output's max_capacitance not compared)
    check-handoff bank-arcs writer FF: PASS (0 failed, 0 pending, 41328 arcs at 239252 points, over the budget 0 optimistic and 0 pessimistic, largest difference 1.42 ps; 27894 table points above an output's max_capacitance not compared)
    check-handoff bank-arcs extraction SS: PASS (0 failed, 1 pending, 41328 arcs at 237626 points, over the budget 0 optimistic and 1 pessimistic, largest difference 2.16 ps; 29070 table points above an output's max_capacitance not compared)
    check-handoff bank-arcs extraction TT: PASS (0 failed, 0 pending, 41328 arcs at 238898 points, over the budget 0 optimistic and 0 pessimistic, largest difference 1.34 ps; 28320 table points above an output's max_capacitance not compared)
    check-handoff bank-arcs extraction FF: PASS (0 failed, 0 pending, 41328 arcs at 239252 points, over the budget 0 optimistic and 0 pessimistic, largest difference 1.42 ps; 27894 table points above an output's max_capacitance not compared)
    check-handoff scan: PASS

The hand-off checks passed from ``build/handoff/`` alone (the two SDC lines
are the two grades'). No arc of the top's models or of the bank's views is
optimistic beyond the budget; the pending arcs are those of s12, in the
rows of ``signoff/pending``. The rows whose reason starts with 'tool:'
were tried again by this run's check and stay pending.

s13's hand-off was compared file by file with the table of s12's 47 files
(run record s12): 46 files are equal in size and MD5, ``check.log``
included; ``manifest.rst`` differs in its commit line alone (the same
size; s12 named 7b4e1e0). The 47 files of s13:

====================================================  =========  ================================
File                                                  Bytes      MD5                             
====================================================  =========  ================================
``budgets.rst``                                       3790       75de847d238595437f9dd9b87d9e94d0
``budgets_1200.rst``                                  3823       95a1920caf6434a45866164c43082202
``check.log``                                         124333     f462d93952287685a5022e1e6858b928
``gds/pb_top.gds``                                    185409422  ae0b1160377cb38da65477e1fd0662e4
``lef/pb_top.lef``                                    397341     e5b8b8f977e31fdd6abf7635138e8823
``lib/kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib``    1506823    91c5f4c6020c0f4ca48f6d65c292baa2
``lib/kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``    1511400    8c912a4ae20781cd93f0191c31b778c9
``lib/kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib``    1510728    136f1fc218797e585e26effa3a012dfd
``lib/kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib``    1510741    7be6f99ce3b68f5d3ef348e141054065
``lib/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``    1513199    bf3e113c74d39ac7be228ed044999667
``lib/kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``    1512516    c7e91c69c04ed84f91bd9c5b0a096a51
``lib/kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib``   1501987    88248e8ba376bd4ef5c59490c7190ae1
``lib/kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib``   1504965    649bb6a3f9fbf1cdf6894430e0c712b6
``lib/kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib``   1506037    88751b27c4a2a0e9d20aafc53d2341c4
``lib/pb_bank_fast.lib``                              2930297    9b59c8bc6e6468dd3f41e5786c94151d
``lib/pb_bank_slow.lib``                              3062848    d66b775023f3bac40f1988b0c74ad317
``lib/pb_bank_typ.lib``                               2983251    5738e2a611212fd87f1bee76ddc6f86c
``lib/pb_top_fast.lib``                               6123534    c7a81b22b7970a56aca67994c8f60760
``lib/pb_top_slow.lib``                               6306733    7fc2152b9dccac1ba8ecdd689ca54975
``lib/pb_top_typ.lib``                                6243358    d9baa03383c80083690311dc711ec1cd
``manifest.rst``                                      9346       d6bada5aec5f3f8714822398a4816489
``netlist/pb_bank.v``                                 2311166    f54d436e10ad0cf190609f4870ed73a9
``netlist/pb_top.v``                                  7590161    0d2330944eb2586b3b81da864c1fe19c
``pins.csv``                                          121379     d272b0f2ae4fdbb3e97c55197cad337a
``scan/pb_top.stil``                                  2186846    428cd3c6db49792930cbaf409118d9c4
``scan/pb_top_chains.csv``                            2162958    6a209152e8b90809aa93454ceaa61f89
``scan/protocol.rst``                                 1739       a1f9a7eb75efc995c75c802c1a2710e9
``sdc/pb_top_func_1200_FF.sdc``                       1118855    7e6708e0449e53a17a4d715ee7f723c7
``sdc/pb_top_func_1200_SS.sdc``                       1118925    2c04e773a62c8d80ae889ad27a3229dd
``sdc/pb_top_func_1200_TT.sdc``                       1058755    da46ce29523f672dec1903170da88d36
``sdc/pb_top_func_FF.sdc``                            1118821    faebc9beebb8bc72420aaf7c138f79a4
``sdc/pb_top_func_SS.sdc``                            1118891    dc3eaaa679df07989696dccc755cd26c
``sdc/pb_top_func_TT.sdc``                            1058721    1a1b93a94cc5e05897b703a18ee141ec
``sdc/pb_top_shift_FF.sdc``                           1112495    8e19751d525821bf6b827e2bef59c1da
``sdc/pb_top_shift_SS.sdc``                           1112565    02b5cdc57b7003a99319c2a38bedb152
``sdc/pb_top_shift_TT.sdc``                           1052395    6046a3e08fffd55cda7eefeff44f6575
``sensor/pvt_sensor.lef``                             5071       132b89dc2db93ed6a5cabf33c6520271
``sensor/pvt_sensor.sv``                              513        728b1c66319d0cc5298ad3c61a1b4024
``sensor/pvt_sensor_fast.lib``                        4399       5cb49660f030a8aeafb8fb438f988b3c
``sensor/pvt_sensor_slow.lib``                        4411       1c148b8e5731d5e73f6708a65deb9459
``sensor/pvt_sensor_typ.lib``                         4405       8a1eef8c8577d7e8382159d91b100da0
``spef/pb_bank_FF.spef``                              54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_bank_SS.spef``                              54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_bank_TT.spef``                              54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_top_FF.spef``                               170174922  d60ce28bad745166c5acde20c68ce086
``spef/pb_top_SS.spef``                               170174922  d60ce28bad745166c5acde20c68ce086
``spef/pb_top_TT.spef``                               170174922  d60ce28bad745166c5acde20c68ce086
====================================================  =========  ================================

Not run
-------

- ``make handoff-sums`` against a working-checkout build of 277976c was
  not run: no such build existed on the machine. The comparison above with
  s12's table stands in for it.
- The port windows, the hold buffers by class and ``make hold-margin`` were
  not run again; the layouts are 1.2.2's, whose figures are in run record
  g06.
- ``.ci/run`` ran on a clean clone of the last commit after s13 (README).
