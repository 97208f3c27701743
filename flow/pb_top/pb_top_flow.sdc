# Top level, constraints of the layout flow (times in ps, loads in fF)

# One layout serves both grades, so the flow times the faster one: clk at
# 833 ps. The slower grade's sign-off times the same layout at 1000 ps.
set ::env(CLK_PERIOD_PS) 833

source [file join [file dirname [info script]] pb_top_func.sdc]

# The flow times scan_en as a port, so that the shift paths get hold
# repair at the functional clock and scan_en gets a buffer tree. Sign-off
# holds it by case analysis in each mode instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_en holds still within a mode, so toward the sens_clk registers it is
# bounded by half a sensor cycle instead of the nearest clk edge, which would
# ask for 1 ns from the west edge to the sensor column.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks sens_clk]

# Bank inputs
# The flow reads each bank's view with its input checks set to the port
# budgets, so that the top delivers every bank input inside its share in
# every placement (scripts/budget_view.py). The view itself asks only what
# the bank's own wire needs, which leaves more wherever that wire is short.
