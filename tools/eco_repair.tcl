# Hold repair of a routed ECO round (flow/common/eco.tcl) in laypnr, on the
# parasitics that the session has read. follow_edits places the new and
# changed cells, routes their nets and extracts them again.

set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_port_buffers 1

follow_edits
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
set routed [follow_edits -detailed -route_args $::env(ECO_ROUTE_ARGS) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
puts "eco: follow_edits $routed"
if {![dict exists $routed violations] || [dict get $routed violations] != 0} {
    error "eco: the routes of the edits are not clean: $routed"
}

# Fillers left where a new cell needed room are laid again.
filler_placement $::env(FILL_CELLS)
check_placement
