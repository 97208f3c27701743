# After the clock tree: port delays count from the tree's mean arrival, so
# the constraints are read again, then setup and hold are repaired.

source $::env(FLOW_COMMON_DIR)/scan_reorder.tcl
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    source $::env(HOLD_REPAIR_TCL)
}

# Parasitics come first, since the top's constraints read clock arrivals.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(FLOW_COMMON_DIR)/report_timing.tcl
report_stage_timing 4_cts
