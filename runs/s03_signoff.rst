s03: port budgets that hold in all eight placements
===================================================

After s02 both levels passed the sign-off command, but flat timing showed the
top taking up to 774 ps of the bank inputs' 700 ps budget (t18 with r14), in
five of the eight placements. The paths closed because the bank's side of
them needed far less than its 300 ps. s03 re-derived the budgets from those
figures (specification, section Bank port budgets) and rebuilt both levels.

Budgets
-------

The write buses run from a port register at one end of the strip to the far
banks. The worst of them in t15, traced flat::

    700.46 ^ u_ingress1.beat_data[388]$_DFF_P_/CLK
    795.75 v u_ingress1.beat_data[388]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   1206.14 ^ load_slew34093/Y (BUFx2_ASAP7_75t_L)                 five repeaters
   1305.58 ^ u_write_bus.g_tap[0].u_tap/remap36886/Y (AO21x2_ASAP7_75t_L)
   1427.36 ^ g_bank[0].u_bank/input354/Y (BUFx2_ASAP7_75t_L)
   1461.41 ^ g_bank[0].u_bank/hold7411/Y (BUFx4_ASAP7_75t_R)
   1487.41 ^ g_bank[0].u_bank/hold14817/Y (BUFx2_ASAP7_75t_R)
                                         43.31   slack (MET)

The bank spent 60 ps of it on two hold buffers, because its inputs could
change right at the mean clock arrival. Inputs now give the top 800 ps and
are held 30 ps after the mean arrival. ``bw_valid`` keeps 100 ps less, and
outputs keep 700 ps for the top. Flat timing now fails on an overrun.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flat setup (ps)
     - Flat hold (ps)
     - Worst budget left, SS / FF (ps)
   * - t18, r14 (s02)
     - budgets 70% and 0 ps
     - +2.7
     - +19.6
     - -74.2 / +9.5 (checked at 80% and 30 ps: +25.8 / +9.5)
   * - t19, r15
     - bank at 80% and 30 ps
     - +34.1
     - +12.2
     - +9.5 / -10.8 (``br_row`` to bank 7)
   * - t20, r15
     - top hold uncertainty 35 ps at the bank clock pins
     - +19.2
     - +19.3
     - +45.9 / +4.9

r15 has 3,262 fewer cells than r14 (21,405), mostly hold buffers on its
inputs, and the top has 13,600 fewer (64,857). t19 missed the inputs' hold
budget by 10.8 ps at one pin: a bank's timing view asks only for the hold
that the bank needs, which the bank's own repair leaves about 20 ps under its
budget, so a top repaired to the view alone lands near the budget. The top's
layout flow now works with 25 ps more hold uncertainty at the bank clock
pins. Its sign-off constraints keep the specification's 10 ps.

One idea was tried and dropped (t21): a BUFx4 ahead of each bank clock pin,
to align the banks' flops with the top's registers, which t17 had found 21 to
34 ps apart. With r15's tree (33 ps of spread against r14's 66 ps) they were
already close: the top's mean arrival was 565 ps at SS and the banks' 538
to 583 ps in t20. The buffers put the banks 22 to 58 ps after the top's
registers, and flat timing on the layout flow's parasitics read the worst
budget at -4.0 ps (SS) and -0.7 ps (FF), against -2.8 ps and +4.9 ps without
them. The flow's parasitics read the budgets up to 50 ps worse than
sign-off's (t20: 802.8 ps against 754.1 ps into bank 0), so these previews
only ranked the two.

Sign-off
--------

Both levels pass in one whole run each with ``--record``::

    SIGNOFF PASS pb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power (mW)
   * - pb_bank (r15)
     - +15.0
     - +19.7
     - 0.38%
     - 67.2
   * - pb_top (t20)
     - +19.3
     - +19.3
     - 1.23% (``VDD``), 1.03% (``VSS``), 0.08% (``VDD_SENSOR``)
     - 599.4

The project's own checks pass on these layouts: ``check-floorplan`` and
``check-targets`` of both levels (utilization 51.7% flat, no SLVT, channels
2.08 um, keep-out clean), ``scan-shift`` (4 chains in the bank, 41 at the
top), ``flat-timing`` (table above, all four sessions) and
``reset-check``.

Utilization fell from 53.0% to 51.7% with the hold buffers that r15 and t20
no longer need. The outline was left as derived in s02, since 51.7% is still
about 53%, and a smaller core would ask for another round of every level.
