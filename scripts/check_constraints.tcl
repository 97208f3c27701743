# Constraints of a placed level: every name matches, every endpoint is timed
#
# Run by openroad with CHECK_DEF, CHECK_SDC, KIT_LEFS and SLOW_LIBS in the
# environment. Exits 1 on any finding, and on any error.

proc fail_on_error {script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "FAIL: $message"
        exit 1
    }
}

fail_on_error {
    foreach lef $::env(KIT_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CHECK_DEF)
}

# Every pattern of every query in the constraints must find something,
# also where others in the same list do.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        set options [lrange $args 0 end-1]
        set patterns [lindex $args end]
        if {"-quiet" ni $args && "-of_objects" ni $args && [lindex $options end] ne "-filter"
            && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {![llength [uplevel 1 [list ::checked_QUERY -quiet {*}$options $pattern]]]} {
                    lappend ::empty_queries "QUERY $pattern"
                }
            }
        } elseif {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}

# Port delays as the constraints set them, by port and side, and the
# ports held by case analysis, which need none
set ::port_delays [dict create]
rename ::set_case_analysis ::checked_set_case_analysis
proc ::set_case_analysis {value objects} {
    foreach object $objects {
        dict set ::port_delays [get_full_name $object] held 1
    }
    uplevel 1 [list ::checked_set_case_analysis $value $objects]
}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set sides [lmap side {max min} { expr {"-$side" in $args ? $side : [continue]} }]
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach port [lindex $args end] {
            foreach side $sides {
                dict set ::port_delays [get_full_name $port] $side 1
            }
        }
        uplevel 1 [list ::checked_COMMAND {*}$args]
    }]
}

set findings 0
fail_on_error {
    read_sdc $::env(CHECK_SDC)
}
foreach query $::empty_queries {
    puts "FAIL: $query matches nothing"
    incr findings
}

# Registers behind a clock gate whose enable is held at 1 (scan shift)
# get no clock in OpenSTA, so their data pins show as unconstrained, and
# so do the scan inputs and output ports that they drive. Sign-off times
# them; here they are counted apart, by name.
proc clock_gate_held_open {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            foreach pin {SE ENA} {
                if {[sta::pin_sim_logic_value [get_pins "[$gate getName]/$pin"]] eq "1"} {
                    return 1
                }
            }
            return 0
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return 0
        }
        set net [[$gate findITerm A] getNet]
    }
    return 0
}

# The flop that drives a net through buffers and inverters
proc driving_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master]} {
            return $cell
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return "NULL"
        }
        set net [[$cell findITerm A] getNet]
    }
    return "NULL"
}

set held_open [dict create]
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
        if {[clock_gate_held_open $inst]} {
            dict set held_open [$inst getName] 1
        }
    }
}
set excusable [dict create]
foreach inst $flops {
    set driver [driving_flop [[$inst findITerm SI] getNet]]
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $held_open [$inst getName]]} {
        dict set excusable $name/SI 1
        dict set excusable $name/D 1
    } elseif {$driver ne "NULL" && [dict exists $held_open [$driver getName]]} {
        dict set excusable $name/SI 1
    }
}
foreach port [[ord::get_db_block] getBTerms] {
    set driver [driving_flop [$port getNet]]
    if {[$port getIoType] eq "OUTPUT" && $driver ne "NULL" && [dict exists $held_open [$driver getName]]} {
        dict set excusable [$port getName] 1
    }
}

# check_setup prints nothing on a clean design, else a line for each gap
# and, with -verbose, an indented line for each pin.
with_output_to_variable report { check_setup -verbose }
set excused 0
foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[dict exists $excusable [string trim $line]]} {
        incr excused
        continue
    }
    if {[regexp {unconstrained endpoints} $line] && [dict size $held_open]} {
        puts "note: $line"
        continue
    }
    puts "FAIL: $line"
    incr findings
}
if {$excused} {
    puts "note: $excused endpoints behind clock gates held open are left to sign-off"
}

# Every port but the clocks and the held ones gets an early and a late delay.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [dict exists $::port_delays $name held]} continue
    foreach side {max min} {
        if {![dict exists $::port_delays $name $side]} {
            puts "FAIL: $name has no -$side delay"
            incr findings
        }
    }
}

if {$findings} {
    puts "check_constraints: $findings findings in [file tail $::env(CHECK_SDC)]"
    exit 1
}
puts "check_constraints: [file tail $::env(CHECK_SDC)] clean"
