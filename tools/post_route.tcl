# After detailed routing: timing repair on extracted parasitics

# The route stage loads the design without the flow's cell list, so it is
# set again before any cell is added.
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_port_buffers 1

# repair_routed_timing routes and extracts again after each round, and
# takes back rounds that lose. The route stage drops the flow's margin
# variables, so the level's configuration passes them as ROUTED_*.
repair_routed_timing \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
