# After detailed placement: the placed view for other tools

source $::env(FLOW_COMMON_DIR)/report_timing.tcl

report_stage_timing 3_5_place_dp
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
