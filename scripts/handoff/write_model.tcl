# Timing model of the routed top at one corner, from sign-off's parasitics
# and the functional SDC without its input drivers

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lef [setting MODEL_LEFS] {
    read_lef $lef
}
foreach lib [setting MODEL_LIBS] {
    read_liberty $lib
}
foreach macro {pb_bank pvt_sensor} {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        error "no timing view of $macro"
    }
}
read_def [setting MODEL_DEF]
read_spef [setting MODEL_SPEF]
set ::clock_tree_built 1
read_sdc [setting MODEL_SDC]
set_propagated_clock [all_clocks]

# Settings of the model writer that the make rule gives
if {[info exists ::env(MODEL_SETTINGS)]} {
    eval $::env(MODEL_SETTINGS)
}

# Outputs hold only to 46.08 fF. Where a driver sits right at its port, with
# under 0.09 fF before the wire's first resistor, sign-off's timer stops
# counting the wire's shielding at 1000 times that cap, and at 92.16 fF it
# reads up to 6.9 ps later than the model.
set_max_capacitance 46.08 [current_design]

# The model holds the tree's own delay, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
set out [setting MODEL_OUT]
write_timing_model -library_name [file rootname [file tail $out]] $out
