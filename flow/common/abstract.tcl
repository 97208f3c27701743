# Timing view of the finished level at one corner, and its LEF

set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(ABSTRACT_DIR)

foreach lib $::env([dict get {slow SLOW_LIBS typ TYPICAL_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $out/${design}_abstract.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)

# Settings of the model writer that the make rule gives
if {[info exists ::env(ABSTRACT_SETTINGS)]} {
    eval $::env(ABSTRACT_SETTINGS)
}

# Outputs hold only to a load below the first step in sign-off's timer.
# Where a driver sits right at its pin, the timer stops counting the wire's
# shielding once the load reaches 1,000 times the cap before the wire's
# first resistor, and its delay steps up there while the view's does not.
# The bank's largest such step that exceeds 2 ps comes at 44.8 fF
# (bd_data[459] and [494]), and the top loads a bank output with 41.1 fF
# at most. The top's outputs hold to 46.08 fF, as its hand-off models do.
set_max_capacitance [dict get {pb_bank 44.0 pb_top 46.08} $design] [current_design]

# The model holds the tree's own delay, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Mean clk arrival at the registers, from which the port budgets count
set latency [open $out/${design}_$corner.latency w]
puts $latency [format %.3f [mean_clock_arrival clk]]
close $latency

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
