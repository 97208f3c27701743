# Port timing of the routed top at one corner from the hand-off's files, to
# hold the model's arcs against

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lib [setting ARCS_LIBS] {
    read_liberty $lib
}
foreach macro {pb_bank pvt_sensor} {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        error "no timing view of $macro"
    }
}
read_verilog [setting ARCS_NETLIST]
link_design pb_top
read_spef [setting ARCS_SPEF]
read_sdc [setting ARCS_SDC]

# The model's conditions: no source latency, no uncertainty, no slew at the
# inputs, and the first load of its tables at the outputs
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load [setting ARCS_LOAD] [all_outputs]

set inputs {}
set outputs {}
foreach entry [setting ARCS_PORTS] {
    lassign [split $entry :] port clock
    set object [get_ports $port]
    if {[llength $object] != 1 || [llength [get_clocks -quiet $clock]] != 1} {
        error "no port $port or clock $clock"
    }
    if {[get_property $object direction] eq "input"} {
        set_input_delay 0 -clock $clock $object
        lappend inputs $port $clock
    } else {
        set_output_delay 0 -clock $clock $object
        lappend outputs $port $clock
    }
}

proc worst {side edge args} {
    set path [lindex [find_timing_paths -path_delay $side -${edge}_from {*}$args -group_path_count 1] 0]
    if {$path eq ""} {
        error "no $side path $args"
    }
    return $path
}

# Setup and hold constraints at the port, with the derates: data launched at
# the clock edge at the clk pin, against the capture edge one period later
# and the same edge
set out [open [setting ARCS_OUT] w]
foreach {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set setup [get_property [worst max $edge [get_ports $port]] slack]
        set hold [get_property [worst min $edge [get_ports $port]] slack]
        puts $out "$port $clock setup $edge [expr {$period - $setup}]"
        puts $out "$port $clock hold $edge [expr {-$hold}]"
    }
}

# Clock to output and the clock's sinks carry no derate in the model.
unset_timing_derate
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out "clock $name plain [sta::time_sta_ui [lindex [$clock waveform] 1]]"
    foreach pin [all_registers -clock_pins -clock $name] {
        set values {}
        foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall
                          slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
            set value [get_property $pin $property]
            if {$value eq ""} {
                error "no $property at [get_full_name $pin]"
            }
            lappend values $value
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $out "sink $name plain $cell [get_full_name $pin] $values"
    }
}
foreach {port clock} $outputs {
    foreach edge {rise fall} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1] 0]
            if {$path eq ""} {
                error "no $side path to $port"
            }
            set last [lindex [get_property $path points] end]
            puts $out "$port $clock plain $side $edge [get_property $last arrival]"
        }
    }
}
close $out
