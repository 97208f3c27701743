# Hold repair pads only the ends that miss the margin

# Every port keeps its buffer in the repairs of the tree and global route
# stages too, since the setting holds only in the session that makes it.
# At 833 ps a repair took the buffer off a bank input with little time.
set_opt_config -keep_port_buffers 1

# By default the repair also pads ends that meet the margin narrowly, for
# wires to come. On 1.0.1's top that left 2,100 buffers that sign-off finds
# spare (1,344 of them on read data outputs with 45 ps in hand). The routed
# repair mends what the final wires take, so nothing more is kept in hand.
if {[info commands flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
    proc repair_timing_helper {args} {
        flow_repair_timing_helper -hold_missed_only {*}$args
    }
}
