# After detailed routing: sign-off port budgets, then repair on extracted parasitics

if {[info exists ::env(ROUTED_PORT_MARGIN)]} {
  set ::flow_port_margin $::env(ROUTED_PORT_MARGIN)
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

source $::env(ROUTED_REPAIR_TCL)
