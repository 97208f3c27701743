# Bank partition, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their delays get 10% at
# every corner instead of 5%, and their setup and hold checks grow by 10%.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Every flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Ports, with the same shares of the period as in functional mode, and the
# same hold of the inputs in ps, which the neighbours' wires give whatever
# the clock
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_in* bw_* br_*}]
set outputs [get_ports {scan_out* ba_* bd_* bs_*}]
set_input_delay {*}$outside -max [expr {0.80 * $period}] $inputs
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
