# Bank partition, constraints of the layout flow (times in ps, loads in fF)

# The placer gets tighter port budgets, so that it keeps the port registers
# beside their pins. Routed repair sets the margin to 0 before reading this
# file, since hold buffers on the port inputs were refused there for setup
# slack that only the tighter budgets lacked.
if {![info exists ::flow_port_margin]} {
  set ::flow_port_margin 0.05
}

# One layout serves both grades, so the flow times the faster one: clk at
# 833 ps. The slower grade's sign-off times the same layout at 1000 ps.
set ::env(CLK_PERIOD_PS) 833

source [file join [file dirname [info script]] pb_bank_func.sdc]

# The flow times scan_en as a port, so that the shift paths get hold
# repair at the functional clock and scan_en gets a buffer tree. Sign-off
# holds it by case analysis in each mode instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
