# Sensor interface paths of the routed top in one mode, corner and grade

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "missing file $path"
    }
    return $path
}

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

proc names {objects} {
    lsort -unique [lmap object $objects { get_full_name $object }]
}

# Register inputs that a pin or port reaches through logic, kept to the
# registers named in cells. The walk stops at every register and macro, so
# the group does not depend on what the timer makes of it.
proc register_ends {from cells} {
    set queue {}
    foreach object $from {
        if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
            set object [[sta::top_instance] find_pin [get_full_name $object]]
        }
        lappend queue $object
    }
    set seen {}
    set ends {}
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        if {$net eq "NULL" || $net eq ""} continue
        foreach load [get_pins -of_objects $net] {
            set name [get_full_name $load]
            if {[dict exists $seen $name] || ![$load is_load]} continue
            dict set seen $name 1
            set cell [get_full_name [$load instance]]
            if {[dict exists $cells $cell]} {
                if {![sta::is_clock $load]} {
                    lappend ends $load
                }
            } elseif {![dict exists $::stops $cell]} {
                lappend queue {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
            }
        }
    }
    return $ends
}

proc register_set {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {![get_property $cell is_macro]} {
            dict set found [get_full_name $cell] 1
        }
    }
    return $found
}

# The pin where a path leaves the sensor, or its startpoint elsewhere
proc path_start {path_end} {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_full_name [$pin instance]] eq $::sensor_name
            && [get_property $pin direction] eq "output"} {
            return [get_full_name $pin]
        }
    }
    get_full_name [get_property $path_end startpoint]
}

# One group and side: every structural endpoint must come back with the
# constraint that the SDC gives it, timed or false.
proc time_group {out group side expect from_option from ends} {
    if {![llength $ends]} {
        error "$group: no endpoint"
    }
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set found {}
    foreach path_end [find_timing_paths $from_option $from -to $ends -path_delay $delay -unconstrained \
                          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $found $end]} {
            dict set found $end $path_end
        }
    }

    set timed {}
    set untimed {}
    set worst {}
    set limits {}
    foreach end [names $ends] {
        if {![dict exists $found $end] || [[dict get $found $end] is_unconstrained]} {
            lappend untimed $end
            continue
        }
        set path_end [dict get $found $end]
        lappend timed $end
        if {[$path_end is_path_delay]} {
            lappend limits [ps [expr {[$path_end data_required_time] + [$path_end margin]}]]
        } elseif {$expect eq "max_delay"} {
            error "$group $side: $end is timed by its clocks, not by the max delay"
        }
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }

    switch $expect {
        clocks - max_delay {
            if {[llength $untimed]} {
                error "$group $side: [llength $untimed] of [llength [names $ends]] endpoints unconstrained,\
                       first [lindex $untimed 0]"
            }
        }
        false {
            if {[llength $timed]} {
                error "$group $side: [llength $timed] endpoints timed where the SDC sets a false path,\
                       first [lindex $timed 0]"
            }
        }
    }

    if {$worst eq ""} {
        set constraint false_path
        set figures [list - - -]
    } else {
        set constraint [expr {[llength $limits] ? "max_delay:[lindex [lsort -unique $limits] end]" : "clocks"}]
        set figures [list [ps [$worst slack]] [path_start $worst] [get_full_name [get_property $worst endpoint]]]
    }
    puts $out [join [list group $group $side $constraint [llength [names $ends]] [llength $timed] [llength $untimed] \
                         {*}$figures] \t]
    puts "sensor_timing: $group $side $constraint [llength $timed] timed [llength $untimed] untimed [lindex $figures 0] ps"
}

set started [clock seconds]
set lefs [lmap path [setting SENSOR_LEFS] { readable $path }]
set libs [lmap path [setting SENSOR_LIBS] { readable $path }]
set def [readable [setting SENSOR_DEF]]
set spef [readable [setting SENSOR_SPEF]]
set sdc [readable [setting SENSOR_SDC]]
set mode [setting SENSOR_MODE]
set corner [setting SENSOR_CORNER]
set grade [setting SENSOR_GRADE]
set sync_from [setting SENSOR_SYNC_FROM]
set out_path [setting SENSOR_OUT]
file delete $out_path

# Layout and views
suppress_message STA 1212
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def
parasitics $spef

set sensors [get_cells -quiet -filter "ref_name == pvt_sensor" *]
if {[llength $sensors] != 1} {
    error "expected one pvt_sensor instance, found [llength $sensors]"
}
set ::sensor_name [get_full_name [lindex $sensors 0]]
if {![llength [get_lib_cells -quiet */pvt_sensor]]} {
    error "no timing view of pvt_sensor"
}

# Constraints as sign-off reads them
# Anything the timer prints while it reads the SDC is a line it could not
# apply as written, so the session stops on it.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_messages [string trim [sta::redirect_string_end]]
if {$sdc_messages ne ""} {
    puts $sdc_messages
}
if {$sdc_failed} {
    error "[file tail $sdc]: $sdc_error"
}
if {$sdc_messages ne ""} {
    error "[file tail $sdc]: the timer reported on the SDC"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps each net's reduced model once the SDC has asked for
# arrivals, so the parasitics are read again, as sign-off does.
parasitics $spef
sta::find_timing_cmd 1
foreach clock {clk sens_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        error "the SDC defines no clock $clock"
    }
}
set period [format %.3f [get_property [get_clocks clk] period]]
puts "sensor_timing: $mode $corner grade $grade, clk $period ps, loaded in [expr {[clock seconds] - $started}] s"

# Groups
set ::stops {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "is_macro == 1" *]] {
    dict set ::stops [get_full_name $cell] 1
}
set clk_registers [register_set clk]
set sens_registers [register_set sens_clk]
set code_pins [get_pins -of_objects [lindex $sensors 0] -filter "direction == output"]
set code_ends [register_ends $code_pins $sens_registers]

set sync_sources {}
foreach pattern $sync_from {
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $sens_registers [get_full_name $cell]]} {
            lappend sync_sources $cell
        }
    }
}
if {![llength $sync_sources]} {
    error "no sens_clk register matches $sync_from"
}
set sync_ends [register_ends [get_pins -of_objects $sync_sources -filter "direction == output"] $clk_registers]

# The rest of what crosses from sens_clk into clk is the held copy, which
# the flag qualifies.
set sens_cells [lmap name [dict keys $sens_registers] { get_cells $name }]
set crossing_ends [register_ends [get_pins -of_objects $sens_cells -filter "direction == output"] $clk_registers]
set sync_names [names $sync_ends]
set held_ends {}
foreach pin $crossing_ends {
    if {[get_full_name $pin] ni $sync_names} {
        lappend held_ends $pin
    }
}

set reset_port [get_ports sens_rst_n]
set reset_ends [register_ends $reset_port [dict merge $sens_registers $clk_registers]]
set reset_clk_ends [register_ends $reset_port $clk_registers]

# Timing
set out [open $out_path w]
puts $out [join [list session $mode $corner $grade $period] \t]
time_group $out code setup clocks -through $code_pins $code_ends
time_group $out code hold clocks -through $code_pins $code_ends
time_group $out sync setup max_delay -from $sync_sources $sync_ends
time_group $out sync hold false -from $sync_sources $sync_ends
time_group $out reset setup clocks -from $reset_port $reset_ends
time_group $out reset hold clocks -from $reset_port $reset_ends
time_group $out held setup max_delay -from $sens_cells $held_ends
time_group $out held hold false -from $sens_cells $held_ends
puts $out [join [list note reset_into_clk [llength $reset_clk_ends]] \t]
puts $out [join [list end [expr {[clock seconds] - $started}]] \t]
close $out
puts "sensor_timing: done in [expr {[clock seconds] - $started}] s"
