# After global routing: timing on routed estimates, and the view for other tools

source $::env(FLOW_COMMON_DIR)/report_timing.tcl

report_stage_timing 5_1_grt global_routing
write_def $::env(RESULTS_DIR)/5_1_grt.def
