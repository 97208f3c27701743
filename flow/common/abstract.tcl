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
