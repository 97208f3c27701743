# Top level, functional mode (times in ps, loads in fF)

# Clocks: clk at 1000 ps, or the period that CLK_PERIOD_PS gives (833 ps
# for the 1.2 GHz grade, whose sign-off configuration and layout flow set it)
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1000}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name sens_clk -period 20000 [get_ports sens_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: write ports
set outside [at_mean_arrival clk]
set write_inputs [get_ports {wr0_valid wr0_data* wr1_valid wr1_data*}]
set_input_delay {*}$outside -max 400 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max 400 [get_ports {wr0_ready wr1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {wr0_ready wr1_ready}]

# clk: read requests and read data
set request_inputs [get_ports {rq0_valid rq0_handle* rq1_valid rq1_handle*}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set read_outputs [get_ports {rq0_ready rq1_ready rd0_valid rd0_data* rd1_valid rd1_data*}]
set_output_delay {*}$outside -max 450 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# clk: handle return
set_input_delay {*}$outside -max 500 [get_ports {hd0_ready hd1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {hd0_ready hd1_ready}]
set handle_outputs [get_ports {hd0_valid hd0_handle* hd1_valid hd1_handle*}]
set_output_delay {*}$outside -max 500 $handle_outputs
set_output_delay {*}$outside -min 0 $handle_outputs

# clk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 550 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 550 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# clk: reset
# rst_n comes from the chip's reset flop and fans out to the whole clk
# domain, so it gets half the cycle for its buffer tree.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# clk: scan
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 500 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 500 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# scan_in and scan_out carry data only in shift, when clk runs at 200 MHz,
# and flops take nothing at their scan inputs while scan_en is low. In this
# mode their paths get the five clk periods of a shift cycle.
set_multicycle_path 5 -setup -from [get_ports scan_in*]
# Hold of the scan inputs stays at the launching edge.
set_multicycle_path 4 -hold -from [get_ports scan_in*]
# scan_out gets the same shift cycle as scan_in.
set_multicycle_path 5 -setup -to [get_ports scan_out*]
# Hold of the scan outputs stays at the launching edge.
set_multicycle_path 4 -hold -to [get_ports scan_out*]

# sens_clk: sensor reset
set sensor_outside [at_mean_arrival sens_clk]
set_input_delay {*}$sensor_outside -max 10000 [get_ports sens_rst_n]
set_input_delay {*}$sensor_outside -min 0 [get_ports sens_rst_n]

# sens_clk: scan chain 40, under the multicycle paths above
set_input_delay {*}$sensor_outside -max 10000 [get_ports {scan_in[40]}]
set_input_delay {*}$sensor_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$sensor_outside -max 10000 [get_ports {scan_out[40]}]
set_output_delay {*}$sensor_outside -min 0 [get_ports {scan_out[40]}]

# sens_clk to clk: sensor codes
# The held codes and valid bit are loaded into clk registers only two or
# more cycles after the synchronized flag toggles, and the flag and alive
# bits enter two-flop synchronizers. The data path is bounded to one clk
# period so that every held bit has settled before the load.
set_max_delay $period -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks clk]
# Hold does not apply between these unrelated clocks; the bound above stays.
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks clk]
