r09: the placement checks on broken inputs
==========================================

Each of the project's own checks was run once on an input broken on
purpose, made from the placed bank of r08 under build/pb_bank/bad.

A copy of the globally placed DEF with u_data_sram_0 turned to R180 and
the places of bw_data[0] and bw_data[1] swapped::

    FAIL: u_data_sram_0.u_macro is placed R180, not one of R0 MY
    FAIL: supply net VDD: PSM-0069
    FAIL: supply net VSS: PSM-0069
    FAIL: bw_data[0] is not on the bottom edge
    FAIL: bw_data[1] is not on the bottom edge
    FAIL: bw_data[1] comes before bw_data[0] on the bottom edge
    check_floorplan: 6 misses

A copy of the functional constraints with a pattern (bq_*) that matches
no port in a list whose other patterns do, and without the late output
delay on bd_*. The first version of the check passed it; the check now
tries each pattern alone and records every port delay as set::

    FAIL: get_ports bq_* matches nothing
    FAIL: bd_valid has no -max delay
    check_constraints: 556 findings in missing_delay.sdc

A DEF that does not exist fails both checks (ORD-0003), with exit code 1.
On the unbroken bank both checks pass on the placed and the routed DEF.
