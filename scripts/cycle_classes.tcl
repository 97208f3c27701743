# Setup paths of one routed level at SS with their split, and port windows at FF

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc optional {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc is_hold {name} {
    regexp $::hold_pattern [lindex [split $name /] end]
}

proc parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

proc arrival {pin edge side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock arrives at [get_full_name $pin]"
    }
    $path arrival
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_load] && [sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

proc driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver]} {
            return [list pin $pin]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "output"} {
            return [list port [[sta::top_instance] find_pin [get_full_name $port]]]
        }
    }
    return {}
}

# A clock pin and the drivers above it up to the clock port, each with the
# edge it carries, so that two registers' trails meet where their clocks
# part
proc clock_trail {pin {edge rise}} {
    set key "[get_full_name $pin] $edge"
    if {[dict exists $::trails $key]} {
        return [dict get $::trails $key]
    }
    set trail [list [list $pin $edge]]
    if {[$pin is_top_level_port]} {
        dict set ::trails $key $trail
        return $trail
    }
    if {[$pin is_load]} {
        lassign [driver [$pin net]] kind object
        if {$kind ne ""} {
            lappend trail {*}[clock_trail $object $edge]
        }
    } else {
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {![sta::is_clock $input]} continue
            set next $edge
            if {$cell ne "NULL" && [$cell is_inverter]} {
                set next [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            lappend trail {*}[lrange [clock_trail $input $next] 1 end]
            break
        }
    }
    dict set ::trails $key $trail
    return $trail
}

proc common_point {launch capture} {
    set common ""
    foreach first [lreverse [clock_trail $launch]] second [lreverse [clock_trail $capture]] {
        if {$first ne $second} break
        set common $first
    }
    return $common
}

# Delay that hold buffers add to a path: for each run of buffers, the
# arrival at the pin past the run less the arrival at the pin before it
proc chain_delay {points} {
    set delay 0.0
    set before ""
    set inside 0
    foreach point $points {
        lassign $point pin arrival
        set buffer [expr {![$pin is_top_level_port] && [is_hold [get_full_name [$pin instance]]]}]
        if {$buffer && !$inside} {
            set inside 1
        } elseif {!$buffer && $inside} {
            set delay [expr {$delay + $arrival - $before}]
            set inside 0
        }
        if {!$buffer} {
            set before $arrival
        }
    }
    return $delay
}

# Everything needed from a path end, read at once, since the timer frees
# its path ends at the next search
proc path_record {end} {
    set points {}
    foreach point [get_property $end points] {
        lappend points [list [$point pin] [$point arrival]]
    }
    set target [$end target_clk_path]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [$end target_clk]
    dict create \
        pin [$end pin] \
        slack [$end slack] \
        arrival [$end data_arrival_time] \
        required [$end data_required_time] \
        margin [$end margin] \
        capture [$end target_clk_delay] \
        capture_pin [expr {$target in {NULL ""} ? "" : [$target pin]}] \
        output [$end is_output_delay] \
        start [get_property $end startpoint] \
        start_clock [expr {$start_clock in {NULL ""} ? "" : [get_name $start_clock]}] \
        end_clock [expr {$end_clock in {NULL ""} ? "" : [get_name $end_clock]}] \
        points $points
}

proc group_ports {group direction} {
    set found {}
    foreach pattern [split $group ,] {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend found $port
            }
        }
    }
    return $found
}

if {[catch {

# Inputs
set lefs [setting CYCLE_LEFS]
set libs [setting CYCLE_LIBS]
set def [setting CYCLE_DEF]
set spef [setting CYCLE_SPEF]
set sdc [setting CYCLE_SDC]
foreach file [list {*}$lefs {*}$libs $def $spef $sdc] {
    if {![file readable $file]} {
        error "missing file $file"
    }
}
if {[setting CYCLE_CORNER] ni {SS FF}} {
    error "CYCLE_CORNER is $::env(CYCLE_CORNER), and only SS (setup) and FF (hold) are known"
}

# The SDC falls back to 1000 ps without it, which would time the wrong grade
# without a word.
setting CLK_PERIOD_PS
foreach name {CYCLE_LEVEL CYCLE_MODE CYCLE_OUT CYCLE_PORT_GROUPS} {
    setting $name
}
set started [clock seconds]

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

# Constraints
# Each input's late delay and the register it refers to are noted as the
# SDC sets them, so that a port path can be split against its reference.
set ::input_references [dict create]
rename ::sta::set_input_delay ::sta::cycle_set_input_delay
if {[info commands ::set_input_delay] ne ""} {
    rename ::set_input_delay {}
}
proc ::sta::set_input_delay {args} {
    if {"-min" ni $args} {
        set at [lsearch -exact $args -reference_pin]
        set reference [expr {$at >= 0 ? [lindex $args $at+1] : ""}]
        foreach pin [sta::get_port_pins_error objects [lindex $args end]] {
            dict set ::input_references [get_full_name $pin] [list $reference [lindex $args end-1]]
        }
    }
    uplevel 1 [list ::sta::cycle_set_input_delay {*}$args]
}
interp alias {} ::set_input_delay {} ::sta::set_input_delay

set ::clock_tree_built 1
read_sdc $sdc

# Analysis as sign-off sets it
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for arrivals, the timer keeps each net's reduced
# model, so the parasitics are read again as sign-off does.
parasitics $spef
sta::find_timing_cmd 1
puts "cycle_classes: loaded in [expr {[clock seconds] - $started}] s"

# Settings
set level [setting CYCLE_LEVEL]
set mode [setting CYCLE_MODE]
set corner [setting CYCLE_CORNER]
set ::hold_pattern [optional CYCLE_HOLD_PATTERN {^hold[0-9]+}]
set port_groups [setting CYCLE_PORT_GROUPS]
set threshold [optional CYCLE_THRESHOLD 0]
file mkdir [setting CYCLE_OUT]
set prefix [file join [setting CYCLE_OUT] $level.$mode-$corner]
set ::trails [dict create]

# Port groups
# A group is a name and a list of port patterns (hd_ready=hd0_ready,hd1_ready).
set groups {}
foreach item $port_groups {
    if {![regexp {^([^=]+)=(.+)$} $item -> name patterns]} {
        error "port group $item is not name=pattern,pattern"
    }
    set inputs [group_ports $patterns input]
    set outputs [group_ports $patterns output]
    if {![llength $inputs] && ![llength $outputs]} {
        error "port group $name matches no port ($patterns)"
    }
    lappend groups [list $name $inputs $outputs]
}

if {$corner eq "FF"} {

    # Hold of each port group with and without its hold buffers. Four paths
    # to each endpoint are kept, since the worst without buffers need not be
    # the worst with them.
    set table [open $prefix.ports.tsv w]
    puts $table [join {group direction ports endpoints hold_with_ps hold_without_ps chain_ps endpoint startpoint buffered_endpoints} \t]
    foreach group $groups {
        lassign $group name inputs outputs
        foreach direction {in out} ports [list $inputs $outputs] {
            if {![llength $ports]} continue
            set side [expr {$direction eq "in" ? "-from" : "-to"}]
            set worst_with ""
            set worst_without ""
            set ends [dict create]
            set buffered [dict create]
            foreach end [find_timing_paths -path_delay min $side $ports -group_path_count 100000000 \
                    -endpoint_path_count 4 -unique_paths_to_endpoint] {
                set record [path_record $end]
                set points [dict get $record points]
                set chain [chain_delay $points]
                set with [dict get $record slack]
                set without [expr {$with - $chain}]
                set endpoint [get_full_name [dict get $record pin]]
                dict set ends $endpoint 1
                if {$chain > 0} {
                    dict set buffered $endpoint 1
                }
                if {$worst_with eq "" || $with < $worst_with} {
                    set worst_with $with
                }
                if {$worst_without eq "" || $without < [lindex $worst_without 0]} {
                    set worst_without [list $without $chain $endpoint [get_full_name [dict get $record start]]]
                }
            }
            if {$worst_with eq ""} {
                puts $table [join [list $name $direction [llength $ports] 0 NA NA NA - - 0] \t]
                continue
            }
            lassign $worst_without without chain endpoint start
            puts $table [join [list $name $direction [llength $ports] [dict size $ends] [ps $worst_with] \
                [ps $without] [ps $chain] $endpoint $start [dict size $buffered]] \t]
        }
    }
    close $table
    puts "cycle_classes: $level $mode FF done in [expr {[clock seconds] - $started}] s, table in $prefix.ports.tsv"
    exit 0
}

# Worst setup slack of each port group
set table [open $prefix.ports.tsv w]
puts $table [join {group direction ports setup_ps endpoint startpoint} \t]
foreach group $groups {
    lassign $group name inputs outputs
    foreach direction {in out} ports [list $inputs $outputs] {
        if {![llength $ports]} continue
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set found [find_timing_paths -path_delay max $side $ports -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
            puts $table [join [list $name $direction [llength $ports] NA - -] \t]
            continue
        }
        set end [lindex $found 0]
        puts $table [join [list $name $direction [llength $ports] [ps [$end slack]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
}
close $table

# Worst setup path of every endpoint below the threshold
set ends [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 100000000 -endpoint_path_count 1]
set records {}
foreach end $ends {
    lappend records [path_record $end]
}
puts "cycle_classes: [llength $records] endpoints under $threshold ps"

# Clock pins of each path: the launching register's, or for a port the
# register its input delay refers to, the capturing one's, and the last pin
# their clocks share. Paths from or to ports get no reconvergence credit.
set clocking {}
foreach record $records {
    set start [dict get $record start]
    set launch ""
    set input_delay ""
    if {[$start is_top_level_port]} {
        set kind port
        set port [get_full_name $start]
        if {[dict exists $::input_references $port]} {
            lassign [dict get $::input_references $port] reference input_delay
            if {$reference ne ""} {
                set launch $reference
            }
        }
    } else {
        set launch [clock_pin [$start instance]]
        if {$launch eq ""} {
            error "no clock pin found at the start of [get_full_name $start]"
        }
        set kind [expr {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock] ? "macro" : "register"}]
    }
    set capture [dict get $record capture_pin]
    set common ""
    if {$kind ne "port" && $capture ne "" && ![dict get $record output]} {
        set common [common_point $launch $capture]
    }
    lappend clocking [dict create kind $kind launch $launch capture $capture common $common input_delay $input_delay]
}

proc clock_figures {clocks} {
    dict with clocks {}
    set figures [dict create launch 0.0 capture 0.0 shared 0.0]
    if {$launch ne ""} {
        dict set figures launch [arrival $launch rise max]
    }
    if {$capture ne ""} {
        dict set figures capture [arrival $capture rise min]
    }
    if {$common ne ""} {
        lassign $common pin edge
        dict set figures shared [expr {[arrival $pin $edge max] - [arrival $pin $edge min]}]
    }
    return $figures
}

set derated [lmap clocks $clocking {clock_figures $clocks}]

# Clock arrivals without the derates
unset_timing_derate
sta::find_timing_cmd 1
set plain [lmap clocks $clocking {clock_figures $clocks}]

# Split of each path. Period less slack is the sum of the launch part
# (clock-to-output, or the input delay), cell and wire delays, the setup
# time (or output delay), the uncertainty and the clock term, which is the
# launch latency less the capture latency less the reconvergence credit.
set table [open $prefix.under$threshold.setup.tsv w]
puts $table [join {endpoint startpoint start_kind end_kind start_clock end_clock slack_ps period_ps launch_latency_ps
    launch_ps cells_ps wires_ps setup_ps uncertainty_ps capture_latency_ps crpr_ps skew_ps derate_ps residual_ps stages} \t]
set period [expr {$::env(CLK_PERIOD_PS) * 1e-12}]
set setup_uncertainty [expr {[optional CYCLE_UNCERTAINTY 30] * 1e-12}]
set odd_edge 0
set odd_residual 0
foreach record $records clocks $clocking figures $derated bare $plain {
    set points [dict get $record points]
    set kind [dict get $clocks kind]
    set end_pin [dict get $record pin]
    if {[dict get $record output]} {
        set end_kind port
    } elseif {[[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} {
        set end_kind macro
    } else {
        set end_kind register
    }

    # Launch
    set launch_latency [dict get $figures launch]
    lassign [lindex $points 0] first_pin first_arrival
    set source_delay [expr {$first_arrival - $launch_latency}]
    set drive 0.0
    if {$kind eq "port" && [dict get $clocks input_delay] ne ""} {
        set input_delay [expr {[dict get $clocks input_delay] * 1e-12}]
        set drive [expr {$source_delay - $input_delay}]
        set source_delay $input_delay
    }

    # Cells and wires along the data path
    set cells $drive
    set wires 0.0
    set stages 0
    set previous $first_arrival
    foreach point [lrange $points 1 end] {
        lassign $point pin time
        set step [expr {$time - $previous}]
        if {[$pin is_load] || [$pin is_top_level_port]} {
            set wires [expr {$wires + $step}]
        } else {
            set cells [expr {$cells + $step}]
            incr stages
        }
        set previous $time
    }

    # Capture
    # The timer gives neither the capture edge nor the uncertainty apart, so
    # the SDC's uncertainty is taken and the edge derived from it. An edge
    # that is no whole number of periods shows that the uncertainty or the
    # reconvergence credit is not what the split assumes.
    set capture_latency [dict get $record capture]
    set crpr [dict get $figures shared]
    set margin [dict get $record margin]
    set required [dict get $record required]
    set uncertainty $setup_uncertainty
    set edge [expr {$required - $capture_latency - $crpr + $uncertainty + $margin}]
    set cycles [expr {$edge / $period}]
    if {abs($cycles - round($cycles)) * $period > 0.05e-12} {
        incr odd_edge
    }
    set clock_term [expr {$launch_latency - $capture_latency - $crpr}]
    set skew [expr {[dict get $bare launch] - [dict get $bare capture] - [dict get $bare shared]}]
    set derate [expr {$clock_term - $skew}]
    set slack [dict get $record slack]
    set residual [expr {$edge - $slack - ($source_delay + $cells + $wires + $margin + $uncertainty + $clock_term)}]
    if {abs($residual) > 0.05e-12} {
        incr odd_residual
    }

    puts $table [join [list [get_full_name $end_pin] [get_full_name [dict get $record start]] $kind $end_kind \
        [dict get $record start_clock] [dict get $record end_clock] [ps $slack] [ps $edge] [ps $launch_latency] \
        [ps $source_delay] [ps $cells] [ps $wires] [ps $margin] [ps $uncertainty] [ps $capture_latency] [ps $crpr] \
        [ps $skew] [ps $derate] [ps $residual] $stages] \t]
}
close $table

# Run figures
set figures [open $prefix.under$threshold.run.tsv w]
puts $figures "figure\tvalue"
puts $figures "threshold_ps\t$threshold"
puts $figures "period_ps\t$::env(CLK_PERIOD_PS)"
puts $figures "endpoints_listed\t[llength $records]"
puts $figures "edge_unexpected\t$odd_edge"
puts $figures "residual_unexplained\t$odd_residual"
close $figures

if {$odd_edge || $odd_residual} {
    puts "cycle_classes: WARNING $odd_edge paths are captured off a clk edge and\
        $odd_residual paths have a split that does not add up to the slack"
}

} message]} {
    puts "cycle_classes: ERROR $message"
    exit 1
}

puts "cycle_classes: $level $mode $corner done in [expr {[clock seconds] - $started}] s, tables in $prefix.*"
