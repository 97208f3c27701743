# Bank partition, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock: 1000 ps, or the period that CLK_PERIOD_PS gives (833 ps for the
# 1.2 GHz grade, whose sign-off configuration and layout flow set it)
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1000}]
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

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Ports
# Every input goes straight into a register and every output comes from
# one. The budgets are the top's part of the cycle in ps after the mean
# arrival, for each grade (specification, section Bank port budgets): at
# 1000 ps the top takes 80% on inputs and 70% on outputs, and at 833 ps the
# write bus crosses the strip from the strip registers, so the top takes
# 650 ps on inputs and 583 ps on outputs. Inputs also hold still for 30 ps
# after the mean arrival, which the top's launch and wires give with room,
# so the bank needs fewer hold buffers on them. The layout flow adds
# flow_port_margin (a share of the period) to both, so that the placer
# keeps the port registers beside their pins.
set budgets {
  1000 {input 800 valid 400 output 700}
  833  {input 650 valid 400 output 583}
}
if {![dict exists $budgets $period]} {
  error "no bank port budgets for a clk period of $period ps"
}
set budget [dict get $budgets $period]
set margin [expr {[info exists ::flow_port_margin] ? $::flow_port_margin * $period : 0.0}]
set input_hold 30
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_in* bw_* br_*}]
set outputs [get_ports {scan_out* ba_* bd_* bs_*}]
set_input_delay {*}$outside -max [expr {[dict get $budget input] + $margin}] $inputs
set_input_delay {*}$outside -min $input_hold $inputs
set_output_delay {*}$outside -max [expr {[dict get $budget output] + $margin}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# The write valid enables the input register's clock gate, which the tree
# clocks well ahead of the registers' mean arrival. The top drives it from
# the tap register beside the bank, so it takes 400 ps at either grade,
# which leaves the gate its setup at the early clock.
set_input_delay {*}$outside -max [expr {[dict get $budget valid] + $margin}] [get_ports bw_valid]
