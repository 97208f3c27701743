s12: the release run of release 1.2.2
=====================================

Release 1.2.2 comes from s12. ``make signoff`` was run on a fresh clone of
commit 7b4e1e0, placed beside the locked copy so that ``lock`` is compared
(the testbench included), with an empty ``HOME`` and an environment of
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` only. It built both
levels from RTL to GDS and views, the new routed ECO stage included, ran
the sign-off command on each level at both grades with ``--release``, ran
every check of the project, now with ``grid-currents`` and
``coupling-bound``, and then ``make handoff``, which wrote the hand-off and
checked it from its own files. It took 143 minutes and ended with exit
status 0. The sign-off command was version 1.6d. The clone's
``runs/signoff.csv`` holds g06's figures of the top and g03's of the bank.
A clean clone of the same commit ran ``.ci/run`` with an empty ``HOME``
beside it and passed (43 minutes, at a lower priority than s12).

Verdicts
--------

Every line of the run's report for ``lock``, ``record`` and the checks that
do not apply, with the reason that the report gives, and the verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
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

Routed DEFs and sign-off figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - MD5, s12
     - MD5, g06 (working checkout)
     - MD5, s11 (release 1.2.1)
   * - ``pb_bank``
     - e127dad56ebb1efbfc926842eea2d28f
     - e127dad56ebb1efbfc926842eea2d28f
     - e127dad56ebb1efbfc926842eea2d28f
   * - ``pb_top``
     - b7b0c7d5270f19c84a6e895a0b7a9d2b
     - b7b0c7d5270f19c84a6e895a0b7a9d2b
     - dad39627a5050c36cdb974b77e8e3638

The top's DEF differs from s11's since the top was laid out again on the
bank's new views and mended by the routed ECO (run records g05 and g06).
Sign-off's figures of s12 equal those of the working checkout in all 95
fields of each bank configuration and 104 of each top configuration
(``report.json``) but the simulation's run time: setup at SS +29.6, +12.6,
+184.3 and +17.3 ps, hold at FF +5.5 and +3.1 ps, power at TT 67.29, 80.43,
603.56 and 721.22 mW, ``pb_bank``, ``pb_bank_1200``, ``pb_top`` and
``pb_top_1200`` in turn. So the figures in the integration notes, taken
from g06 and g03, are the release's. Sign-off's three SPEFs of a level have
one MD5 (``pb_bank`` 52d7f7645876a729e0ec0d74ff892bea, ``pb_top``
906ae0792178a80526ff1185932853f6), since the kit has one set of RC rules.

Project checks
--------------

All passed (``make signoff-checks``); where a check writes a table, it
equals the working checkout's of g06 (``power-corners``, ``coupling-bound``'s
summary and ``grid-currents`` byte for byte, ``sensor-timing`` but for the
sessions' run times):

- ``check-floorplan``, ``check-targets`` and ``cell-kinds`` of both levels:
  SLVT 25.8% in the bank, 27.1% at the top, 26.2% flat; utilization 50.9%
  flat; widest channel 2.08 um; 64,876 routed signal nets read and none
  across the sensor's keep-out; 250 and 6,524 hold buffers.
- ``scan-shift`` (4 chains and 3,559 flops in the bank, 41 chains and
  36,347 flops at the top), ``scan-paths`` and ``reset-check``.
- ``flat-timing``: setup +183.0 ps at SS at 1.0 GHz and +16.0 ps at 833 ps,
  hold +3.0 ps at FF; at least 57.6, 38.2 and 17.7 ps of the bank input
  budgets left in every placement.
- ``power-corners``: TT leakage equal to sign-off's in all four
  configurations; the block leaks 14.78, 10.08 and 9.78 mW at SS, TT and FF.
- ``sensor-timing``: codes +16,525.8 ps of setup at SS and +1,420.8 ps of
  hold at FF, the synchronizers' first stages +822.5 and +655.5 ps,
  ``sens_rst_n`` +9,273.8 and +121.0 ps.
- ``grid-currents``: 9.98 and 11.93 mA/um on the banks' M6 supply pins at
  the top, at 1.0 and 1.2 GHz, the largest of any layer.
- ``coupling-bound``:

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

By class at 833 ps (``build/coupling_bound/coupling_bound.rst``), the top's
crossbar reaches -243.7 ps at the bound, the register port -221.3 ps, the
write result to the handle queue -192.5 ps and the write ports' inputs
-103.7 and -75.4 ps; the read data outputs keep +107.8 and +134.7 ps. The
paths into and out of a bank are not bounded (integration notes, section
Coupling bound).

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
optimistic beyond the budget. The pending arcs are those of
``signoff/pending``: the early clock-to-output arcs of ``rd0_data`` and
``rd1_data`` at 46.08 fF and the scan outputs' late arcs at the top, and
``br_slot[0]``'s setup rise at SS in the bank's view, in both of its parts.

``make handoff-sums HANDOFF_OTHER=...`` compared s12's hand-off with the
working checkout's build of the same commit (``make LEVEL=pb_top handoff``
on 7b4e1e0): ``handoff-sums: PASS, 47 files, 0 differ``, the manifest and
``check.log`` included. The 47 files of s12:

===================================================  =========  ================================
File                                                 Bytes      MD5                             
===================================================  =========  ================================
``budgets.rst``                                      3790       75de847d238595437f9dd9b87d9e94d0
``budgets_1200.rst``                                 3823       95a1920caf6434a45866164c43082202
``check.log``                                        124333     f462d93952287685a5022e1e6858b928
``gds/pb_top.gds``                                   185409422  ae0b1160377cb38da65477e1fd0662e4
``lef/pb_top.lef``                                   397341     e5b8b8f977e31fdd6abf7635138e8823
``lib/kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib``   1506823    91c5f4c6020c0f4ca48f6d65c292baa2
``lib/kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``   1511400    8c912a4ae20781cd93f0191c31b778c9
``lib/kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib``   1510728    136f1fc218797e585e26effa3a012dfd
``lib/kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib``   1510741    7be6f99ce3b68f5d3ef348e141054065
``lib/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``   1513199    bf3e113c74d39ac7be228ed044999667
``lib/kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``   1512516    c7e91c69c04ed84f91bd9c5b0a096a51
``lib/kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib``  1501987    88248e8ba376bd4ef5c59490c7190ae1
``lib/kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib``  1504965    649bb6a3f9fbf1cdf6894430e0c712b6
``lib/kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib``  1506037    88751b27c4a2a0e9d20aafc53d2341c4
``lib/pb_bank_fast.lib``                             2930297    9b59c8bc6e6468dd3f41e5786c94151d
``lib/pb_bank_slow.lib``                             3062848    d66b775023f3bac40f1988b0c74ad317
``lib/pb_bank_typ.lib``                              2983251    5738e2a611212fd87f1bee76ddc6f86c
``lib/pb_top_fast.lib``                              6123534    c7a81b22b7970a56aca67994c8f60760
``lib/pb_top_slow.lib``                              6306733    7fc2152b9dccac1ba8ecdd689ca54975
``lib/pb_top_typ.lib``                               6243358    d9baa03383c80083690311dc711ec1cd
``manifest.rst``                                     9346       4901cac067b01868ddf82229337e45e0
``netlist/pb_bank.v``                                2311166    f54d436e10ad0cf190609f4870ed73a9
``netlist/pb_top.v``                                 7590161    0d2330944eb2586b3b81da864c1fe19c
``pins.csv``                                         121379     d272b0f2ae4fdbb3e97c55197cad337a
``scan/pb_top.stil``                                 2186846    428cd3c6db49792930cbaf409118d9c4
``scan/pb_top_chains.csv``                           2162958    6a209152e8b90809aa93454ceaa61f89
``scan/protocol.rst``                                1739       a1f9a7eb75efc995c75c802c1a2710e9
``sdc/pb_top_func_1200_FF.sdc``                      1118855    7e6708e0449e53a17a4d715ee7f723c7
``sdc/pb_top_func_1200_SS.sdc``                      1118925    2c04e773a62c8d80ae889ad27a3229dd
``sdc/pb_top_func_1200_TT.sdc``                      1058755    da46ce29523f672dec1903170da88d36
``sdc/pb_top_func_FF.sdc``                           1118821    faebc9beebb8bc72420aaf7c138f79a4
``sdc/pb_top_func_SS.sdc``                           1118891    dc3eaaa679df07989696dccc755cd26c
``sdc/pb_top_func_TT.sdc``                           1058721    1a1b93a94cc5e05897b703a18ee141ec
``sdc/pb_top_shift_FF.sdc``                          1112495    8e19751d525821bf6b827e2bef59c1da
``sdc/pb_top_shift_SS.sdc``                          1112565    02b5cdc57b7003a99319c2a38bedb152
``sdc/pb_top_shift_TT.sdc``                          1052395    6046a3e08fffd55cda7eefeff44f6575
``sensor/pvt_sensor.lef``                            5071       132b89dc2db93ed6a5cabf33c6520271
``sensor/pvt_sensor.sv``                             513        728b1c66319d0cc5298ad3c61a1b4024
``sensor/pvt_sensor_fast.lib``                       4399       5cb49660f030a8aeafb8fb438f988b3c
``sensor/pvt_sensor_slow.lib``                       4411       1c148b8e5731d5e73f6708a65deb9459
``sensor/pvt_sensor_typ.lib``                        4405       8a1eef8c8577d7e8382159d91b100da0
``spef/pb_bank_FF.spef``                             54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_bank_SS.spef``                             54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_bank_TT.spef``                             54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_top_FF.spef``                              170174922  d60ce28bad745166c5acde20c68ce086
``spef/pb_top_SS.spef``                              170174922  d60ce28bad745166c5acde20c68ce086
``spef/pb_top_TT.spef``                              170174922  d60ce28bad745166c5acde20c68ce086
===================================================  =========  ================================


Not run
-------

- The port windows, the hold buffers by class, the ECO's own figures and
  the trace of the ``rd0_data`` arcs between the table's loads were made in
  the working checkout on the same layouts (run record g06), not in this
  run.
- ``make hold-margin`` was not run again.
