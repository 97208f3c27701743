# Top level, constraints of the layout flow (times in ps, loads in fF)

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

# Hold into the banks
# A bank's timing view asks at each input pin for the hold that the bank
# itself needs, and the bank's own repair leaves about 20 ps over the 30 ps
# that its budget lets an input move after the mean clock arrival. Repaired
# to that view alone, the top delivered br_row to bank 7 only 19 ps after
# the mean arrival in flat timing. The top's repair therefore works with
# 25 ps more hold uncertainty at the bank clock pins, so that every input
# stays inside its budget in every placement.
set_clock_uncertainty -hold 35 [get_pins g_bank*/clk]
