# After global placement: scan chains, then the placed view for other tools

source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
source $::env(FLOW_COMMON_DIR)/report_timing.tcl

report_stage_timing 3_3_place_gp
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
