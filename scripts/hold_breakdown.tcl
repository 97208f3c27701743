# Where the hold buffers of one level go, and what their endpoints would need without them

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

# Midway between the early and late arrival of a rising clock, as
# flat_timing.tcl takes it
proc clock_arrival {pin} {
    expr {([arrival $pin rise min] + [arrival $pin rise max]) / 2}
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_load] && [sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

# The pin that drives a net, as {pin object} or {port object}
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

# The clock gate whose output a clock net comes from through buffers and
# inverters, "root" for the clock port, or the first other cell met
proc clock_gate {net} {
    set key [get_full_name $net]
    if {[dict exists $::gates $key]} {
        return [dict get $::gates $key]
    }
    lassign [driver $net] kind object
    if {$kind eq "port"} {
        set gate root
    } elseif {$kind eq ""} {
        set gate "undriven"
    } else {
        set inst [$object instance]
        set cell [$inst liberty_cell]
        if {[string match $::gate_pattern [get_property $inst ref_name]]} {
            set gate [get_full_name $inst]
        } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
            set gate [clock_gate [$input net]]
        } else {
            set gate "cell [get_full_name $inst]"
        }
    }
    dict set ::gates $key $gate
    return $gate
}

# The input port that a net comes from through buffers and inverters
proc source_port {net} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
        return [get_full_name $object]
    }
    if {$kind eq ""} {
        return ""
    }
    set cell [[$object instance] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
        return ""
    }
    source_port [[lindex [get_pins -of_objects [$object instance] -filter "direction == input"] 0] net]
}

proc port_group {name} {
    foreach group $::port_groups {
        if {[string match $group* $name]} {
            return $group
        }
    }
    return ""
}

# Everything the analysis needs from a path end, read at once, since the
# timer frees its path ends at the next search
proc path_record {end} {
    set points {}
    foreach point [get_property $end points] {
        lappend points [list [$point pin] [$point arrival]]
    }
    set target [$end target_clk_path]
    set start_clock [get_property $end startpoint_clock]
    dict create \
        pin [$end pin] \
        role [$end check_role] \
        slack [$end slack] \
        arrival [$end data_arrival_time] \
        required [$end data_required_time] \
        hold [$end margin] \
        capture [$end target_clk_delay] \
        skew [$end clk_skew] \
        capture_pin [expr {$target eq "NULL" || $target eq "" ? "" : [$target pin]}] \
        start [get_property $end startpoint] \
        start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock]}] \
        points $points
}

proc collect {ends} {
    set found [dict create]
    foreach end $ends {
        set record [path_record $end]
        set name [get_full_name [dict get $record pin]]
        if {![dict exists $found $name] || [dict get $record slack] < [dict get $found $name slack]} {
            dict set found $name $record
        }
    }
    return $found
}

# Delay that hold buffers add to a path: for each run of buffers, the
# arrival at the pin past the run less the arrival at the pin before it
proc chain_delay {record} {
    set delay 0.0
    set before ""
    set inside 0
    foreach point [dict get $record points] {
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

proc fail {message} {
    puts "hold_breakdown: FAIL $message"
    exit 1
}

if {[catch {

# Inputs
set lefs [setting HB_LEFS]
set libs [setting HB_LIBS]
set def [setting HB_DEF]
set sdc [setting HB_SDC]
foreach file [list {*}$lefs {*}$libs $def [setting HB_SPEF] $sdc] {
    if {![file readable $file]} {
        error "missing file $file"
    }
}
if {[setting HB_CORNER] ni {FF SS}} {
    error "HB_CORNER is $::env(HB_CORNER), and only FF (hold and clock) and SS (clock) are known"
}
foreach name {HB_MODE HB_OUT} {
    setting $name
}
if {$::env(HB_CORNER) eq "FF"} {
    setting HB_HOLD_MARGIN
    setting HB_PORT_GROUPS
}
set started [clock seconds]

# Layout and views
# The kit's libraries warn of timing groups on output ports, as sign-off
# also hides.
suppress_message STA 1212
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def

# Parasitics
parasitics [setting HB_SPEF]

# Constraints
# The mode's SDC gives each input port a delay from the register nearest
# the mean clock arrival. The wrapper notes that register for every port,
# so that a port's path can be measured against it.
set ::input_references [dict create]
rename ::sta::set_input_delay ::sta::hb_set_input_delay
if {[info commands ::set_input_delay] ne ""} {
    rename ::set_input_delay {}
}
proc ::sta::set_input_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    set clock_at [lsearch -exact $args -clock]
    if {$clock_at >= 0 && "-max" ni $args} {
        set clock [get_name [lindex [get_clocks [lindex $args $clock_at+1]] 0]]
        set reference [expr {$at >= 0 ? [lindex $args $at+1] : ""}]
        foreach pin [sta::get_port_pins_error objects [lindex $args end]] {
            dict set ::input_references [get_full_name $pin] $clock $reference
        }
    }
    uplevel 1 [list ::sta::hb_set_input_delay {*}$args]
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
parasitics [setting HB_SPEF]
sta::find_timing_cmd 1
puts "hold_breakdown: loaded in [expr {[clock seconds] - $started}] s"

# Settings
# The SDC runs at global level and sets names of its own (margin, for one),
# so the settings are taken only now.
set corner [setting HB_CORNER]
set mode [setting HB_MODE]
set prefix [file join [setting HB_OUT] $mode-$corner]
file mkdir [setting HB_OUT]
set strict [optional HB_STRICT 0]
set ::hold_pattern [optional HB_HOLD_PATTERN {^hold[0-9]+}]
set ::gate_pattern [optional HB_GATE_CELL {ICG*}]
set bank_cell [optional HB_BANK_CELL ""]
set crossbar [optional HB_CROSSBAR {u_egress_xbar* u_read*}]
if {$corner eq "FF"} {
    set hold_margin [expr {[setting HB_HOLD_MARGIN] * 1e-12}]
    set ::port_groups [setting HB_PORT_GROUPS]
    set expected_uncertainty [expr {[optional HB_UNCERTAINTY 10] * 1e-12}]
}

# Clock latency at the level's own registers
set latency [open $prefix.clock.tsv w]
puts $latency [join {mode corner clock registers min_ps mean_ps max_ps} \t]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        set inst [$pin instance]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        set gate 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} continue
        lappend times [clock_arrival $pin]
    }
    if {![llength $times]} continue
    set sorted [lsort -real $times]
    puts $latency [join [list $mode $corner [get_name $clock] [llength $times] [ps [lindex $sorted 0]] \
        [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [ps [lindex $sorted end]]] \t]
}
close $latency
if {$corner eq "SS"} {
    puts "hold_breakdown: clock latency written to $prefix.clock.tsv"
    exit 0
}

# Cell area of the level
set cell_area 0.0
set hold_area 0.0
set hold_cells {}
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} {
        lappend macro_cells [$cell getName]
    }
    if {[$cell isBlock] || [$cell getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {[$cell getWidth] * [$cell getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict set hold_cells [$inst getName] $area
    }
}

# Hold buffers and their chains
set holds [dict create]
set load_pins [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![is_hold $name]} continue
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "$name ([get_property $inst ref_name]) is no buffer"
    }
    dict set holds $name [dict create inst $inst input [lindex $inputs 0] output [lindex $outputs 0] \
        parent "" children {} loads {}]
}
if {![dict size $holds]} {
    error "no hold buffer matches $::hold_pattern in [setting HB_DEF]"
}
dict for {name buffer} $holds {
    set net [[dict get $buffer input] net]
    lassign [driver $net] kind object
    if {$kind eq "pin" && [is_hold [get_full_name [$object instance]]]} {
        set parent [get_full_name [$object instance]]
        dict set holds $name parent $parent
        dict set holds $parent children [concat [dict get $holds $parent children] [list $name]]
    }
    set out [[dict get $buffer output] net]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $out] {
        if {[$pin is_load] && ![is_hold [get_full_name [$pin instance]]]} {
            set load [get_full_name $pin]
            lappend loads $load
            dict set load_pins $load $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $out] {
        set load [get_full_name $port]
        lappend loads $load
        dict set load_pins $load ""
    }
    dict set holds $name loads $loads
}

proc head {name} {
    while {[dict get $::holds $name parent] ne ""} {
        set name [dict get $::holds $name parent]
    }
    return $name
}

# Loads reached from a buffer, through the buffers after it
proc downstream {name} {
    set loads [dict get $::holds $name loads]
    foreach child [dict get $::holds $name children] {
        lappend loads {*}[downstream $child]
    }
    return $loads
}

# Worst hold path of every endpoint
set ends [collect [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]]
if {![dict size $ends]} {
    error "no hold path found"
}
puts "hold_breakdown: [dict size $ends] endpoints timed, [dict size $holds] hold buffers"

# A buffer in front of a gate serves the endpoints behind that gate, whose
# worst path may now run through another input. Those endpoints are timed
# once more through the buffered gate inputs.
set gate_loads [dict create]
dict for {name buffer} $holds {
    foreach load [dict get $buffer loads] {
        if {![dict exists $ends $load] && [dict get $load_pins $load] ne ""} {
            dict set gate_loads $load [dict get $load_pins $load]
        }
    }
}
set through [dict create]
if {[dict size $gate_loads]} {
    set through [collect [find_timing_paths -path_delay min -through [dict values $gate_loads] \
        -group_path_count 100000000 -endpoint_path_count 1]]
}

# Endpoints each load leads to
set reach [dict create]
set load_ends [dict create]
dict for {name buffer} $holds {
    foreach load [dict get $buffer loads] {
        if {[dict exists $load_ends $load]} continue
        if {![dict exists $gate_loads $load]} {
            dict set load_ends $load [list $load]
            continue
        }
        set reached [lmap pin [get_fanout -from [dict get $gate_loads $load] -endpoints_only -flat -trace_arcs enabled] {
            get_full_name $pin
        }]
        dict set load_ends $load [expr {[llength $reached] ? $reached : [list $load]}]
    }
}
dict for {name buffer} $holds {
    set reached {}
    foreach load [lsort -unique [downstream $name]] {
        foreach end [dict get $load_ends $load] {
            dict lappend reach $end $name
            lappend reached $end
        }
    }
    dict set holds $name reached [lsort -unique $reached]
}

# Endpoints behind each input port group
set cones [dict create]
foreach group $::port_groups {
    set ports [get_ports -quiet $group*]
    if {![llength $ports]} {
        error "no input port matches $group*"
    }
    foreach pin [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $pin]
        if {![dict exists $cones $name]} {
            dict set cones $name $group
        }
    }
}

# Path of each endpoint: the one with the least slack once its hold buffers
# are taken out, among its worst path and its worst path through a buffered
# gate input
set chosen [dict create]
foreach name [lsort -unique [concat [dict keys $ends] [dict keys $reach]]] {
    set best ""
    foreach source {ends through} {
        if {![dict exists [set $source] $name]} continue
        set record [dict get [set $source] $name]
        set delay [chain_delay $record]
        set without [expr {[dict get $record slack] - $delay}]
        if {$best eq "" || $without < [lindex $best 1]} {
            set best [list $record $without $delay]
        }
    }
    dict set chosen $name $best
}

# Clock pins of each chosen path: the launching register's, or for a port
# the register its input delay refers to, the capturing one's, and the
# last pin their clocks share
set trails [dict create]
set clocking [dict create]
dict for {name best} $chosen {
    if {$best eq ""} continue
    set record [lindex $best 0]
    set start [dict get $record start]
    set launch ""
    if {[$start is_top_level_port]} {
        set port [get_full_name $start]
        set clock [dict get $record start_clock]
        if {[dict exists $::input_references $port $clock]} {
            set launch [dict get $::input_references $port $clock]
        }
        set kind port
    } else {
        set launch [clock_pin [$start instance]]
        if {$launch eq ""} {
            error "no clock pin found at the start of [get_full_name $start]"
        }
        set kind register
    }
    set capture [dict get $record capture_pin]
    set common ""
    if {$kind eq "register" && $capture ne "" && ![[dict get $record pin] is_top_level_port]} {
        set common [common_point $launch $capture]
    }
    dict set clocking $name [dict create kind $kind launch $launch capture $capture common $common]
}

# The timer's figures for a path's clocks, with or without the derates.
# A hold check captures on the late clock, but an output port's hold
# refers to the early arrival of its reference register.
proc clock_figures {clocks record {side ""}} {
    dict with clocks {}
    set figures [dict create launch 0.0 launch_mid 0.0 capture 0.0 capture_mid 0.0 shared 0.0 side max]
    if {$launch ne ""} {
        dict set figures launch [arrival $launch rise min]
        dict set figures launch_mid [clock_arrival $launch]
    }
    if {$capture ne ""} {
        if {$side eq ""} {
            set early [arrival $capture rise min]
            set late [arrival $capture rise max]
            set target [dict get $record capture]
            set side [expr {abs($target - $early) < abs($target - $late) ? "min" : "max"}]
        }
        dict set figures side $side
        dict set figures capture [arrival $capture rise $side]
        dict set figures capture_mid [clock_arrival $capture]
    }
    if {$common ne ""} {
        lassign $common pin edge
        dict set figures shared [expr {[arrival $pin $edge max] - [arrival $pin $edge min]}]
    }
    return $figures
}

set derated [dict create]
dict for {name clocks} $clocking {
    dict set derated $name [clock_figures $clocks [lindex [dict get $chosen $name] 0]]
}

# Clock arrivals without the derates
unset_timing_derate
sta::find_timing_cmd 1
set plain [dict create]
dict for {name clocks} $clocking {
    set side [dict get $derated $name side]
    dict set plain $name [clock_figures $clocks [lindex [dict get $chosen $name] 0] $side]
}

# Classes
set gates [dict create]
proc classify {name record} {
    global bank_cell crossbar cones
    set end [dict get $record pin]
    set start [dict get $record start]
    set start_name [get_full_name $start]
    set from_port [$start is_top_level_port]
    if {[$end is_top_level_port]} {
        return [list "output ports" ""]
    }
    set end_inst [$end instance]
    set end_cell [get_property $end_inst ref_name]
    set start_cell [expr {$from_port ? "" : [get_property [$start instance] ref_name]}]
    if {[get_property $end lib_pin_name] eq "SI" && [string match SDF* $end_cell]} {
        if {$from_port} {
            if {[string match scan_in* $start_name]} {
                return [list "scan_in port" ""]
            }
            return [list unclassified "scan input from port $start_name"]
        }
        if {[$start is_driver] && [clock_pin [$start instance]] ne ""} {
            set launch [clock_pin [$start instance]]
            set capture [clock_pin $end_inst]
            set gates [list [clock_gate [$launch net]] [clock_gate [$capture net]]]
            set leaves [list [get_full_name [$launch net]] [get_full_name [$capture net]]]
            set gate [expr {[lindex $gates 0] eq [lindex $gates 1] ? "same" : "across"}]
            set leaf [expr {[lindex $leaves 0] eq [lindex $leaves 1] ? "same" : "across"}]
            return [list "scan, $gate [expr {$gate eq "same" ? "gate" : "gates"}]" "" $gate $leaf]
        }
        return [list unclassified "scan input from $start_cell"]
    }
    if {[dict exists $cones $name]} {
        set group [dict get $cones $name]
        if {$from_port && [port_group $start_name] ne ""} {
            set group [port_group $start_name]
        }
        return [list "port inputs, $group" ""]
    }
    if {$bank_cell ne "" && $end_cell eq $bank_cell} {
        return [list "bank pins" ""]
    }
    if {$bank_cell ne "" && $start_cell eq $bank_cell} {
        set inside other
        foreach pattern $crossbar {
            if {[string match $pattern [get_full_name $end_inst]]} {
                set inside crossbar
            }
        }
        return [list "behind bank pins, $inside" ""]
    }
    if {[string match fakeram* $end_cell]} {
        return [list "SRAM inputs" ""]
    }
    if {!$from_port && [$start is_driver]} {
        return [list "register to register" ""]
    }
    if {$from_port} {
        return [list unclassified "from port $start_name"]
    }
    return [list unclassified "from $start_name"]
}

# Endpoints
set table [open $prefix.endpoints.tsv w]
puts $table [join {class endpoint start buffers slack_with_ps slack_without_ps skew_ps derate_ps reference_ps
    uncertainty_ps margin_ps rest_ps spread_ps mode note chain_ps gate leaf serving} \t]
set unclassified {}
set odd_uncertainty 0
set odd_crpr 0
dict for {name best} $chosen {
    if {$best eq ""} {
        set serving [lsort -unique [dict get $reach $name]]
        set pin [dict get $load_pins $name]
        set what [expr {$pin eq "" ? "port" : "[get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]"}]
        set behind [source_port [[dict get $holds [head [lindex $serving 0]] input] net]]
        if {$behind ne ""} {
            append what " behind $behind"
        }
        puts $table [join [list other $name - [llength $serving] NA NA NA NA NA NA NA NA NA $mode \
            "untimed in sign-off ($what)" NA - - [join $serving ,]] \t]
        continue
    }
    lassign $best record without delay

    # A timed endpoint counts the buffers on its chosen path only. Those
    # that a gate input merely leads to stay in the buffer list's reach.
    set serving {}
    foreach point [dict get $record points] {
        set pin [lindex $point 0]
        if {![$pin is_top_level_port] && [$pin is_driver] && [is_hold [get_full_name [$pin instance]]]} {
            lappend serving [get_full_name [$pin instance]]
        }
    }
    set serving [lsort -unique $serving]

    lassign [classify $name $record] class note gate leaf
    if {$class eq "unclassified"} {
        lappend unclassified "$name: $note"
        set class other
    }
    if {$gate eq ""} {
        set gate -
        set leaf -
    }

    # Split of the slack. The clock part after reconvergence comes from
    # the launch clock's early arrival and the check's own figures, since
    # the timer gives the skew less reconvergence and uncertainty. Paths
    # from and to ports get no reconvergence credit.
    set clocks [dict get $clocking $name]
    set kind [dict get $clocks kind]
    set launch_early [dict get $derated $name launch]
    set capture [dict get $record capture]
    set hold [dict get $record hold]
    set less [expr {[dict get $record required] - $capture - $hold}]
    if {$kind eq "port" || [[dict get $record pin] is_top_level_port]} {
        set crpr 0.0
        set uncertainty $less
    } else {
        set more [expr {$launch_early - $capture - [dict get $record skew]}]
        set uncertainty [expr {($more + $less) / 2}]
        set crpr [expr {($more - $less) / 2}]
    }
    if {abs($uncertainty - $expected_uncertainty) > 0.05e-12} {
        incr odd_uncertainty
    }
    if {abs($crpr - [dict get $derated $name shared]) > 0.05e-12} {
        incr odd_crpr
    }
    set clock_part [expr {$capture - $crpr - $launch_early}]

    # Without derates the early and late clocks still differ, because the
    # Liberty files give each pin a range of capacitance. That part is the
    # spread, and the skew is taken midway.
    set bare [dict get $plain $name]
    set plain_part [expr {[dict get $bare capture] - [dict get $bare shared] - [dict get $bare launch]}]
    set midway [expr {[dict get $bare capture_mid] - [dict get $bare launch_mid]}]
    set skew [expr {$kind eq "port" ? 0.0 : $midway}]
    set reference [expr {$kind eq "port" ? $midway : 0.0}]
    set spread [expr {$plain_part - $midway}]
    set derate [expr {$clock_part - $plain_part}]
    set rest [expr {$hold - ([dict get $record arrival] - $launch_early - $delay)}]

    set slack_with [dict get $record slack]
    if {[dict exists $ends $name]} {
        set slack_with [dict get $ends $name slack]
    }
    puts $table [join [list $class $name [get_full_name [dict get $record start]] [llength $serving] \
        [ps $slack_with] [ps $without] [ps $skew] [ps $derate] [ps $reference] [ps $uncertainty] [ps $hold_margin] \
        [ps $rest] [ps $spread] $mode $note [ps $delay] $gate $leaf [join $serving ,]] \t]
}
close $table

# Buffers
set listing [open $prefix.buffers.tsv w]
puts $listing [join {buffer cell area_um2 chain parent loads reached} \t]
dict for {name buffer} $holds {
    set area [expr {[dict exists $hold_cells $name] ? [dict get $hold_cells $name] : "NA"}]
    puts $listing [join [list $name [get_property [dict get $buffer inst] ref_name] $area [head $name] \
        [dict get $buffer parent] [join [dict get $buffer loads] ,] [join [dict get $buffer reached] ,]] \t]
}
close $listing

# Level figures
set figures [open $prefix.level.tsv w]
puts $figures "figure\tvalue"
puts $figures "hold_buffers\t[dict size $holds]"
puts $figures "port_groups\t$::port_groups"
puts $figures "macro_cells\t[lsort -unique $macro_cells]"
puts $figures "hold_area_um2\t[format %.4f $hold_area]"
puts $figures "cell_area_um2\t[format %.4f $cell_area]"
puts $figures "endpoints_timed\t[dict size $ends]"
puts $figures "gate_loads\t[dict size $gate_loads]"
puts $figures "uncertainty_unexpected\t$odd_uncertainty"
puts $figures "crpr_unexplained\t$odd_crpr"
puts $figures "unclassified\t[llength $unclassified]"
close $figures

if {$odd_uncertainty || $odd_crpr} {
    puts "hold_breakdown: WARNING $odd_uncertainty paths have another uncertainty than expected and\
        $odd_crpr paths a reconvergence credit that the clock trails do not explain"
}
foreach line [lrange $unclassified 0 9] {
    puts "hold_breakdown: unclassified $line"
}
if {[llength $unclassified] && $strict} {
    fail "[llength $unclassified] endpoints fit no class"
}

} message]} {
    puts "hold_breakdown: ERROR $message"
    exit 1
}

puts "hold_breakdown: $mode $corner done in [expr {[clock seconds] - $started}] s, tables in $prefix.*"
