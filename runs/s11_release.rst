s11: the release run of release 1.2.1
=====================================

Release 1.2.1 comes from s11. ``make signoff`` was run on a fresh clone of
commit f769c09, placed beside the locked copy so that ``lock`` is compared
(the testbench included), with an empty ``HOME`` and an environment of
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` only. It built both
levels from RTL to GDS and views, ran the sign-off command on each level at
both grades with ``--release``, ran every check of the project, now with
``power-corners`` and ``sensor-timing``, and then ``make handoff``, which
wrote the hand-off and checked it from its own files. It took 118
minutes and ended with exit status 0. The sign-off command was version
1.6d. The clone's ``runs/signoff.csv`` (from g03) was left unchanged.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pb_bank_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pb_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first start of this run, s11a on commit 4716bbc, was stopped during the
top's first sign-off. The working checkout's hand-off of that commit had
shown that ``check.log`` held the scan check's command line with the kit's
cell models by absolute path; commit f769c09 stops make from echoing it, and
the run was started again from the beginning.

Routed DEFs and sign-off figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - MD5, s11
     - MD5, s10 (release 1.2)
   * - ``pb_bank``
     - e127dad56ebb1efbfc926842eea2d28f
     - e127dad56ebb1efbfc926842eea2d28f
   * - ``pb_top``
     - dad39627a5050c36cdb974b77e8e3638
     - dad39627a5050c36cdb974b77e8e3638

Sign-off's figures of s11 equal g03's (and so s10's) in all 95 fields of
each bank configuration and 104 of each top configuration
(``report.json``), but for the simulation's run time: setup at SS +29.6,
+12.6, +189.3 and +22.3 ps, hold at FF +5.5 and +3.9 ps, power at TT 67.29,
80.43, 603.35 and 720.97 mW, ``pb_bank``, ``pb_bank_1200``, ``pb_top`` and
``pb_top_1200`` in turn.

Project checks
--------------

All passed (``make signoff-checks``), with the figures of s10 where the
check is the same:

- ``check-floorplan``, ``check-targets`` and ``cell-kinds`` of both levels:
  SLVT 25.8% in the bank, 27.6% at the top, 26.3% flat; utilization 50.9%
  flat; no cell or foreign wire in the keep-out; 250 and 5,721 hold buffers.
- ``scan-shift``, ``scan-paths`` and ``reset-check``.
- ``flat-timing``: setup +188.8 ps at SS at 1.0 GHz and +21.8 ps at
  833 ps, hold +5.1 ps at FF. The column of the bank alone reads +29.6 ps
  in the 1.0 GHz rows and +12.6 ps in the 833 ps row.
- ``power-corners``: TT leakage equal to sign-off's in all four
  configurations (bank 1.23223 mW, top 0.234657 and 0.235192 mW). Its
  table equals the working checkout's byte for byte: the block leaks
  14.84, 10.09 and 9.79 mW at SS, TT and FF.
- ``sensor-timing``: eight sessions, 32 figures equal to sign-off's
  report. Its table equals the working checkout's but for the sessions'
  run times: codes +16,533.7 ps of setup at SS and +1,389.1 ps of hold at
  FF, the synchronizers' first stages +841.8 ps at 1.0 GHz and +674.8 ps at
  1.2 GHz, ``sens_rst_n`` +9,425.8 and +97.4 ps.

Hand-off
--------

::

    check-handoff: PASS (0 failed)
    check-handoff sdc: PASS (0 failed)
    check-handoff sdc: PASS (0 failed)
    check-handoff arcs SS: PASS (0 failed, 16 pending, largest difference 3.21 ps)
    check-handoff arcs TT: PASS (0 failed, 5 pending, largest difference 2.34 ps)
    check-handoff arcs FF: PASS (0 failed, 0 pending, largest difference 1.40 ps)
    check-handoff scan: PASS

The hand-off checks passed from ``build/handoff/`` alone (the two SDC lines
are the two grades'). The 21 pending arcs are the late clock-to-output arcs
of scan outputs that ``signoff/pending`` lists with reasons that start with
``tool:``; the 29 of 1.2 included 8 hold arcs of ``hd0_ready`` and
``hd1_ready``, which now agree within 0.2 ps.

``make handoff-sums HANDOFF_OTHER=...`` compared s11's hand-off with the
working checkout's build of the same commit (g04, ``make LEVEL=pb_top
handoff`` on f769c09 with a clean tree): ``handoff-sums: PASS, 47 files, 0
differ``. Every file is the same, the manifest (which names the commit) and
``check.log`` included, so no file needed a reason for differing. The
working checkout's build of commit 4716bbc had given the same 45 files but
``check.log`` and the manifest. The 47 files of s11:

===================================================  =========  ================================
File                                                 Bytes      MD5
===================================================  =========  ================================
``budgets.rst``                                      3790       75abc94ee8bf258bd6276f5c6351b76b
``budgets_1200.rst``                                 3823       d6f9096ee56defec383a4004f68af0c2
``check.log``                                        3177107    be4ece2e4a4a163bcca9279be984a494
``gds/pb_top.gds``                                   184045418  90f83fc0ba1b051c93acebad4026f675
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
``lib/pb_bank_fast.lib``                             2930015    6e336b5159c3754a85e7b5e06c7cce04
``lib/pb_bank_slow.lib``                             3086702    920bed27e95af0e15df4f5720f3bbfa5
``lib/pb_bank_typ.lib``                              3000299    3493012b35dbda9f83f3c80ccd52bdc5
``lib/pb_top_fast.lib``                              6341904    1d3afba71104e911b9a5a7db4b309a8c
``lib/pb_top_slow.lib``                              6439306    5955db51c38d6eae3a44b92504c51e95
``lib/pb_top_typ.lib``                               6416192    fa0b38e2f81348759b04be7ff5fd3987
``manifest.rst``                                     9346       9bc4d15d1e7d1626d2f29d1da98c7778
``netlist/pb_bank.v``                                2311166    f54d436e10ad0cf190609f4870ed73a9
``netlist/pb_top.v``                                 7536529    2056c516d6519f39db2e52c389706edf
``pins.csv``                                         121379     d272b0f2ae4fdbb3e97c55197cad337a
``scan/pb_top.stil``                                 2186846    273220b51ec29a79fc7b9843f6a56c13
``scan/pb_top_chains.csv``                           2162958    a9baab5a46261afa61a864d4201c7cbf
``scan/protocol.rst``                                1739       a1f9a7eb75efc995c75c802c1a2710e9
``sdc/pb_top_func_1200_FF.sdc``                      1123931    bf3bc2461af9111f265070e38903a2f4
``sdc/pb_top_func_1200_SS.sdc``                      1118911    ee43027e6f307bdc988ec9b6566cb779
``sdc/pb_top_func_1200_TT.sdc``                      1123931    78546ceaa551160529224ffda885dfe9
``sdc/pb_top_func_FF.sdc``                           1123897    242311dae5c113d8ef0971408bbeec77
``sdc/pb_top_func_SS.sdc``                           1118877    4818724f87cb5355cbe267e68f795085
``sdc/pb_top_func_TT.sdc``                           1123897    11c42e8417cb88104aaea0f8893306f9
``sdc/pb_top_shift_FF.sdc``                          1117571    d913fa207cc8a3d1b836620a4b471d73
``sdc/pb_top_shift_SS.sdc``                          1112551    e4cbba5fd481a796a0997accc5d6789d
``sdc/pb_top_shift_TT.sdc``                          1117571    37d02c9ebd3a4759124497850901bfeb
``sensor/pvt_sensor.lef``                            5071       132b89dc2db93ed6a5cabf33c6520271
``sensor/pvt_sensor.sv``                             513        728b1c66319d0cc5298ad3c61a1b4024
``sensor/pvt_sensor_fast.lib``                       4399       5cb49660f030a8aeafb8fb438f988b3c
``sensor/pvt_sensor_slow.lib``                       4411       1c148b8e5731d5e73f6708a65deb9459
``sensor/pvt_sensor_typ.lib``                        4405       8a1eef8c8577d7e8382159d91b100da0
``spef/pb_bank_FF.spef``                             54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_bank_SS.spef``                             54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_bank_TT.spef``                             54623279   eeb40d53218741936a5d61325527fa12
``spef/pb_top_FF.spef``                              168513622  e37ea844a043e1957a16f723ae205852
``spef/pb_top_SS.spef``                              168513622  e37ea844a043e1957a16f723ae205852
``spef/pb_top_TT.spef``                              168513622  e37ea844a043e1957a16f723ae205852
===================================================  =========  ================================

Not run
-------

- The port windows, the hold buffers by class and the arc trace were made
  in the working checkout on the same layouts (run record g04), not in this
  run.
- ``make hold-margin`` was not run again; its figures of g02 hold for these
  layouts.
- CI (``.ci/run``) ran on a clean clone of f769c09 with an empty ``HOME``
  beside this run and passed in 21 minutes.
