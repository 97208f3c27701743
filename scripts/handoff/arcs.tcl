# Port timing of the routed top at SS, to hold the slow model's arcs against

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lib [setting ARCS_LIBS] {
    read_liberty $lib
}
# A macro without its view would be linked as a black box, silently
foreach macro {pb_bank pvt_sensor} {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        error "no timing view of $macro"
    }
}
read_verilog [setting ARCS_NETLIST]
link_design pb_top
set ::clock_tree_built 1
read_sdc [setting ARCS_SDC]
set_propagated_clock [all_clocks]
read_spef [setting ARCS_SPEF]

# The model's first table entries: no slew at the clock and data pins, and
# an output pin with only its own load. The model is written with the tree's
# own delay and no source latency. Its setup arcs carry the OCV derates and
# leave out the clock uncertainty, and its clock-to-output arcs carry no
# derate, so each kind is measured that way.
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

set inputs {}
set outputs {}
foreach port [setting ARCS_PORTS] {
    set object [get_ports $port]
    if {[llength $object] != 1} {
        error "no port $port"
    }
    if {[get_property $object direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

# Data at the pin at the clock edge at the clk pin: the slack is the period
# less the setup constraint.
set out [open [setting ARCS_OUT] w]
foreach port $inputs {
    set object [get_ports $port]
    set_input_delay 0 -clock clk $object
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_from $object -group_path_count 1 -path_delay max] 0]
        if {$path eq ""} {
            error "no path from $port"
        }
        puts $out "$port setup $edge [get_property $path slack]"
    }
}

unset_timing_derate
foreach port $outputs {
    set object [get_ports $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -${edge}_to $object -group_path_count 1 -path_delay $side] 0]
            if {$path eq ""} {
                error "no path to $port"
            }
            set last [lindex [get_property $path points] end]
            puts $out "$port $side $edge [get_property $last arrival]"
        }
    }
}
close $out
