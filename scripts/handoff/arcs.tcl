# Port timing of the routed top at one corner from the hand-off's files, at
# every index point of the model's tables, to hold its arcs against

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# The top by default, or the bank (ARCS_DESIGN=pb_bank) for its own view
set design [expr {[info exists ::env(ARCS_DESIGN)] ? $::env(ARCS_DESIGN) : "pb_top"}]
foreach lib [setting ARCS_LIBS] {
    read_liberty $lib
}
if {$design eq "pb_top"} {
    foreach macro {pb_bank pvt_sensor} {
        if {[llength [get_lib_cells -quiet */$macro]] == 0} {
            error "no timing view of $macro"
        }
    }
}
read_verilog [setting ARCS_NETLIST]
link_design $design
read_spef [setting ARCS_SPEF]
read_sdc [setting ARCS_SDC]

# The model's conditions: the routed tree, no source latency and no
# uncertainty
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

# Index points of the model's tables, written by views.py points
set clock_slews {}
set inputs {}
set outputs {}
set points [open [setting ARCS_POINTS]]
while {[gets $points line] >= 0} {
    set fields [split [string trim $line]]
    switch [lindex $fields 0] {
        clock  { dict set clock_slews [lindex $fields 1] [lrange $fields 2 end] }
        input  { lappend inputs [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end] }
        output { lappend outputs [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] [lrange $fields 4 end] }
        default { error "unparsed line in [setting ARCS_POINTS]: $line" }
    }
}
close $points
if {![dict size $clock_slews] || ![llength $inputs] || ![llength $outputs]} {
    error "no clocks, inputs or outputs in [setting ARCS_POINTS]"
}

# Slews and loads of each placement in the top, written by
# bank_placements.tcl: four slews at an input (min and max of the rise, then
# of the fall) and the net's whole capacitance at an output
set placements {}
if {[info exists ::env(ARCS_PLACEMENTS)] && $::env(ARCS_PLACEMENTS) ne ""} {
    set file [open $::env(ARCS_PLACEMENTS)]
    while {[gets $file line] >= 0} {
        set fields [split [string trim $line]]
        lassign $fields direction instance port
        if {$direction ni {in out} || [llength $fields] != ($direction eq "in" ? 7 : 4)} {
            error "unparsed line in $::env(ARCS_PLACEMENTS): $line"
        }
        dict set placements $instance $port [lrange $fields 3 end]
    }
    close $file
    if {![dict size $placements]} {
        error "no placements in $::env(ARCS_PLACEMENTS)"
    }
}

foreach {port clock slews} $inputs {
    if {[llength [get_ports -quiet $port]] != 1 || ![dict exists $clock_slews $clock]} {
        error "no port $port or clock $clock"
    }
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock own loads} $outputs {
    if {[llength [get_ports -quiet $port]] != 1 || ![dict exists $clock_slews $clock]} {
        error "no port $port or clock $clock"
    }
    set_output_delay 0 -clock $clock [get_ports $port]
}

proc steps {lists} {
    set most 0
    foreach values $lists {
        set most [expr {max($most, [llength $values])}]
    }
    return $most
}

# The clock ports' slews move together, step by step through each clock's
# own index. A step past the end of a shorter list takes its last point.
proc at_step {values step} {
    return [lindex $values [expr {min($step, [llength $values] - 1)}]]
}

proc set_clock_step {step} {
    set slews {}
    dict for {clock values} $::clock_slews {
        set slew [at_step $values $step]
        set sources [get_property [get_clocks $clock] sources]
        set_input_transition $slew [get_ports [lmap source $sources {get_full_name $source}]]
        dict set slews $clock $slew
    }
    return $slews
}

proc lap {what} {
    set now [clock milliseconds]
    puts [format "arcs: %s in %.1f s" $what [expr {($now - $::started) / 1000.0}]]
    set ::started $now
}
set ::started [clock milliseconds]

set out [open [setting ARCS_OUT] w]
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] plain [sta::time_sta_ui [lindex [$clock waveform] 1]]"
}

# Setup and hold at the port, with the derates: data launched at the clock
# edge at the clock pin, against the capture edge one period later and the
# same edge. Changing only the data slews leaves the clock network as it
# was, so each clock step costs one full update and the data steps are
# incremental.
set clock_steps [steps [dict values $clock_slews]]
set data_steps [steps [lmap {port clock slews} $inputs {set slews}]]
for {set step 0} {$step < $clock_steps} {incr step} {
    set slews [set_clock_step $step]
    for {set data 0} {$data < $data_steps} {incr data} {
        foreach {port clock values} $inputs {
            set_input_transition [at_step $values $data] [get_ports $port]
        }
        foreach {port clock values} $inputs {
            set object [get_ports $port]
            set period [get_property [get_clocks $clock] period]
            set slew [at_step $values $data]
            foreach edge {rise fall} {
                set setup [get_property $object slack_max_$edge]
                set hold [get_property $object slack_min_$edge]
                if {$setup eq "" || $hold eq "" || abs($setup) > 1e29 || abs($hold) > 1e29} {
                    error "no $edge path from $port"
                }
                puts $out "$port $clock setup $edge [dict get $slews $clock] $slew [expr {$period - $setup}]"
                puts $out "$port $clock hold $edge [dict get $slews $clock] $slew [expr {-$hold}]"
            }
        }
    }
    lap "setup and hold at clock step $step"
}
foreach {port clock values} $inputs {
    set_input_transition 0 [get_ports $port]
}

proc placement_value {instance port} {
    if {![dict exists $::placements $instance $port]} {
        error "no slew or load of $instance/$port"
    }
    return [dict get $::placements $instance $port]
}

proc set_slews {instance port} {
    lassign [placement_value $instance $port] min_rise max_rise min_fall max_fall
    set object [get_ports $port]
    set_input_transition -rise -min $min_rise $object
    set_input_transition -rise -max $max_rise $object
    set_input_transition -fall -min $min_fall $object
    set_input_transition -fall -max $max_fall $object
}

proc set_placement {instance} {
    set slews {}
    dict for {clock values} $::clock_slews {
        set name [get_full_name [get_property [get_clocks $clock] sources]]
        set_slews $instance $name
        dict set slews $clock [placement_value $instance $name]
    }
    puts $::out "at $instance [dict get $slews [lindex [dict keys $slews] 0]]"
    return $slews
}

# At each placement the setup check takes the clock's early slew and the
# data's late one, and hold the other way round.
dict for {instance ports} $placements {
    set slews [set_placement $instance]
    foreach {port clock values} $inputs {
        set_slews $instance $port
    }
    foreach {port clock values} $inputs {
        set object [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        lassign [dict get $slews $clock] clock_min clock_max
        lassign [placement_value $instance $port] rise_min rise_max fall_min fall_max
        foreach edge {rise fall} {
            set setup [get_property $object slack_max_$edge]
            set hold [get_property $object slack_min_$edge]
            if {$setup eq "" || $hold eq "" || abs($setup) > 1e29 || abs($hold) > 1e29} {
                error "no $edge path from $port"
            }
            puts $out "$port $clock setup $edge $clock_min [set ${edge}_max] [expr {$period - $setup}]"
            puts $out "$port $clock hold $edge $clock_max [set ${edge}_min] [expr {-$hold}]"
        }
    }
    lap "setup and hold at $instance"
}

proc write_sinks {slews} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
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
            puts $::out "sink $name plain [dict get $slews $name] $cell [get_full_name $pin] $values"
        }
    }
}

# Clock to output at the given clock slews (late and early) and external
# loads. The first load of each table counts the port's own wire, so the
# external load is the index less that.
proc write_outputs {late_slews early_slews totals} {
    foreach {port clock own values} $::outputs {
        set object [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        set total [dict get $totals $port]
        foreach edge {rise fall} {
            set late [get_property $object slack_max_$edge]
            set early [get_property $object slack_min_$edge]
            if {$late eq "" || $early eq "" || abs($late) > 1e29 || abs($early) > 1e29} {
                error "no $edge path to $port"
            }
            puts $::out "$port $clock plain max $edge [dict get $late_slews $clock] $total [expr {$period - $late}]"
            puts $::out "$port $clock plain min $edge [dict get $early_slews $clock] $total $early"
        }
    }
}

# A changed port load reaches the delays only through the reduced
# parasitics, which the timer keeps from the first update after the SPEF
# was read. The SPEF is therefore read again after each change of loads.
proc set_loads {totals} {
    foreach {port clock own values} $::outputs {
        set_load [expr {max(0.0, [dict get $totals $port] - $own)}] [get_ports $port]
    }
    read_spef [setting ARCS_SPEF]
}

# Clock to output and the clock's sinks carry no derate in the model.
unset_timing_derate
puts $out "at grid"
set load_steps [steps [lmap {port clock own loads} $outputs {set loads}]]
for {set load 0} {$load < $load_steps} {incr load} {
    set totals {}
    foreach {port clock own values} $outputs {
        dict set totals $port [at_step $values $load]
    }
    if {$load > 0} {
        set_loads $totals
    }
    for {set step 0} {$step < $clock_steps} {incr step} {
        set slews [set_clock_step $step]
        if {$load == 0} {
            write_sinks $slews
        }
        write_outputs $slews $slews $totals
    }
    lap "clock to output at load step $load"
}

dict for {instance ports} $placements {
    set totals {}
    foreach {port clock own values} $outputs {
        dict set totals $port [placement_value $instance $port]
    }
    set_loads $totals
    set slews [set_placement $instance]
    write_sinks [dict map {clock values} $slews {lindex $values 1}]
    write_outputs [dict map {clock values} $slews {lindex $values 1}] [dict map {clock values} $slews {lindex $values 0}] $totals
    lap "clock to output and sinks at $instance"
}
close $out
