# Leakage of one routed level at one corner, with the workload's state probabilities

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc optional {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty file $path"
    }
}

# The library's own corner: nom_voltage and nom_temperature, and the
# default operating conditions where it has them. Only the header is read.
proc library_conditions {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set header ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(} $line]} {
            break
        }
        append header $line "\n"
    }
    close $channel

    set found {}
    foreach key {nom_voltage nom_temperature} {
        if {![regexp "\\m$key\\s*:\\s*\"?(-?\[0-9.eE+-\]+)" $header -> value]} {
            error "$path states no $key"
        }
        dict set found $key $value
    }
    if {[regexp {default_operating_conditions\s*:\s*"?([^";\s]+)} $header -> name]} {
        set pattern "operating_conditions\\s*\\(\\s*\"?[string map {. \\.} $name]\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}"
        if {![regexp $pattern $header -> body]} {
            error "$path names operating conditions $name but does not define them"
        }
        foreach key {voltage temperature} {
            if {![regexp "\\m$key\\s*:\\s*(-?\[0-9.eE+-\]+)" $body -> value]} {
                error "$path: operating conditions $name state no $key"
            }
            dict set found op_$key $value
        }
        dict set found operating_conditions $name
    }
    return $found
}

proc same {a b} {
    expr {abs($a - $b) <= 1e-6 * max(1.0, abs($b))}
}

set level [setting PC_LEVEL]
set corner [setting PC_CORNER]
lassign [setting PC_EXPECT] expect_voltage expect_temperature
set single_views [optional PC_SINGLE_VIEWS ""]
set netlist [setting PC_NETLIST]
set activity [setting PC_ACTIVITY]
set out_path [setting PC_OUT]
set groups [setting PC_GROUPS]

file delete -force $out_path
if {[catch {
    set report [open $out_path.part w]
    puts $report "level\t$level"
    puts $report "corner\t$corner\t$expect_voltage\t$expect_temperature"

    # Libraries and their corners
    set faults {}
    foreach lib [setting PC_LIBS] {
        need_file $lib
        set conditions [library_conditions $lib]
        set voltage [dict get $conditions nom_voltage]
        set temperature [dict get $conditions nom_temperature]
        set status corner
        if {[dict exists $conditions op_voltage]} {
            if {![same [dict get $conditions op_voltage] $voltage] || ![same [dict get $conditions op_temperature] $temperature]} {
                lappend faults "[file tail $lib]: operating conditions differ from its nominal ones"
            }
        }
        if {![same $voltage $expect_voltage] || ![same $temperature $expect_temperature]} {
            if {[file tail $lib] in $single_views} {
                set status single_view
            } else {
                lappend faults "[file tail $lib] is at $voltage V $temperature C, not at the $corner corner ($expect_voltage V $expect_temperature C)"
            }
        }
        puts $report "library\t$status\t$voltage\t$temperature\t[expr {[dict exists $conditions operating_conditions] ? [dict get $conditions operating_conditions] : "-"}]\t$lib"
        puts "power_corners: $corner [file tail $lib] $voltage V $temperature C ($status)"
    }
    if {[llength $faults] > 0} {
        error [join $faults "; "]
    }

    # The timer gives no activity behind a clocked output of a macro, so the
    # logic behind the SRAMs' read data would fall back to no activity and
    # its state-dependent leakage would move. Macro views are read as copies
    # with those arcs made combinational, as sign-off's power check reads them.
    set work [setting PC_WORK]
    file mkdir $work
    foreach lib [setting PC_LIBS] {
        if {[string match asap7sc7p5t_* [file tail $lib]]} {
            read_liberty $lib
            continue
        }
        set channel [open $lib r]
        set text [read $channel]
        close $channel
        regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational" text
        set copy [file join $work $level.$corner.[file tail $lib]]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        read_liberty $copy
    }

    need_file $netlist
    read_verilog $netlist
    link_design $level

    # Workload activity, the same annotation that sign-off's power check sources
    need_file $activity
    namespace eval ::so {}
    source $activity

    # Leakage of every leaf instance, grouped by master
    set totals [dict create]
    set counts [dict create]
    set unlinked {}
    set unannotated 0
    set pins 0
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        if {[$inst liberty_cell] eq "NULL"} {
            lappend unlinked "[get_full_name $inst] ($cell)"
            continue
        }
        set group cells
        foreach {name pattern} $groups {
            if {[string match $pattern $cell]} {
                set group $name
                break
            }
        }
        if {$group eq "cells" && [regexp {_ASAP7_75t_([A-Z]+)$} $cell -> vt]} {
            set group cells_$vt
        }
        set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
        if {![dict exists $totals $group]} {
            dict set totals $group 0.0
        }
        dict incr counts $group
        dict set totals $group [expr {[dict get $totals $group] + $leakage}]

        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] ne "user"} {
                incr unannotated
            }
        }
    }
    if {[llength $unlinked] > 0} {
        error "[llength $unlinked] instances have no Liberty cell, for example [lrange $unlinked 0 4]"
    }

    dict for {group watts} $totals {
        puts $report "leakage\t$group\t[dict get $counts $group]\t$watts"
    }
    puts $report "pins\t$pins\t$unannotated"
    close $report
    file rename -force $out_path.part $out_path
} message]} {
    puts "power_corners: $level $corner failed: $message"
    exit 1
}
puts "power_corners: $level $corner done"
