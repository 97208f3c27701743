r05: a margin on the port paths in place of the fence
=====================================================

The flow's own constraints now ask 80% of the cycle outside the bank on
every port, where sign-off asks 70%. The 100 ps of margin make the port
paths the tightest ones during placement, so the timing-driven placer keeps
the port registers near their pins without a fence, and the repairs after
the tree hold them there.

Global routing passed, with 15% of the die over what detailed routing can
fill (3,868 tracks on 3,221 gcell edges, all with free tracks), the
worst at the lower tier's south edge by corridor 1, (25.1, 91.2) um. At
the flow's 80% the worst path missed by 117 ps. Against the sign-off
shares the only misses were the write clock gate's enable (about
-17 ps) and SRAM reads into the read rotator's beat register::

    bw_valid (input port) -> u_write_gate.u_icg/ENA        -117.1
    u_data_sram_0.u_macro -> u_read_rotate.beat_data[519]   -25.4
    bw_data[327] (input port) -> write_data[327]             -19.9

Detailed routing of the whole bank took 13 s and left 34 violations, all
at SRAM edges (r06 and r07).
