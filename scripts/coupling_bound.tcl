# Coupling bound of one routed level, or of both flat, in one mode, corner and grade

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
    format %.3f [expr {$seconds * 1e12}]
}

proc clean {text} {
    string map {\t { } \n { }} $text
}

proc row {file args} {
    puts $file [join [lmap word $args { clean $word }] \t]
}

proc arrival {pin edge side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || $path eq ""} {
        return NA
    }
    ps [$path arrival]
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_load] && [sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

proc in_bank {name} {
    regexp {^g_bank\[\d+\]\.u_bank/.*/} $name
}

# The layouts are flat, so a '/' in a net name is part of the name. From
# the layout database, each file is read with its own divider as the
# timer's, as sign-off does, or those nets are taken apart as hierarchy and
# left without parasitics. The flat sessions read Verilog, whose reader
# keeps such a '/' escaped, so there the divider stays '/' and the file's
# own divider tells the rest.
proc spef_divider {file} {
    set stream [open $file]
    set divider ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq ""} {
        error "$file gives no divider"
    }
    return $divider
}

proc load_spef {args} {
    sta::set_path_divider [expr {$::flat ? "/" : [spef_divider [lindex $args end]]}]
    set failed [catch {read_spef {*}$args} message]
    sta::set_path_divider /
    if {$failed} {
        error $message
    }
}

# Sign-off's parasitics, one file per instance path ("" for the top). Ours
# come in one file for the whole design, flat as well, since the timer
# keeps only the last file read for each side once -max or -min is given.
proc parasitics {how} {
    switch $how {
        signoff {
            foreach {path file} $::signoff_sets {
                load_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $file
            }
        }
        nominal {
            load_spef $::spef
        }
        bound {
            if {$::late_factor ne ""} {
                load_spef -max -coupling_reduction_factor $::late_factor $::spef
            } else {
                load_spef -max $::late
            }
            load_spef -min -coupling_reduction_factor 0 $::spef
        }
        zero {
            load_spef -coupling_reduction_factor 0 $::spef
        }
    }
}

# Every driver with a load must have parasitics. A driver without one is
# left, as at the unread outputs of adders and SRAMs.
proc annotation {label} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set section ""
    set bare {}
    set unannotated 0
    set partial ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated} $line]} {
            set section unannotated
            continue
        }
        if {[regexp {^Found (\d+) partially} $line -> partial]} {
            set section partial
            continue
        }
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} continue
        incr unannotated
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "$label: cannot find the unannotated driver $name"
        }
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads]} {
            lappend bare $name
        }
    }
    if {$partial eq ""} {
        error "$label: no annotation report"
    }
    puts "coupling_bound: $label parasitics, $unannotated drivers unannotated, [llength $bare] of them with loads,\
        $partial in part"
    if {[llength $bare]} {
        error "$label parasitics: [llength $bare] driven nets have none, first [lindex $bare 0]"
    }
    if {$partial} {
        error "$label parasitics: $partial drivers are annotated in part"
    }
    dict set ::figures ${label}_unannotated $unannotated
}

# The flat sessions run in sta, which has no layout database, so a macro
# is told there by its Liberty view.
proc kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [$pin instance]
    if {[info commands ::sta::sta_to_db_inst] ne ""} {
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            return macro
        }
    } elseif {![catch {get_property $inst is_macro} macro] && $macro} {
        return macro
    }
    if {[string match fakeram* [get_property $inst ref_name]]} {
        return macro
    }
    if {[clock_pin [$pin instance]] ne ""} {
        return register
    }
    return other
}

proc scan_link {end start} {
    if {[$end is_top_level_port] || [$start is_top_level_port]} {
        return 0
    }
    if {[get_property $end lib_pin_name] ne "SI" || ![string match SDF* [get_property [$end instance] ref_name]]} {
        return 0
    }
    expr {[clock_pin [$start instance]] ne ""}
}

# The bank port that a flat path crosses, named by the bank's own net at
# the first pin inside (into a bank) or the last (out of it), since paths
# hold leaf pins only
proc crossing {end} {
    set into [in_bank [get_full_name [$end pin]]]
    set previous ""
    foreach point [get_property $end points] {
        set pin [$point pin]
        set inside [expr {![$pin is_top_level_port] && [in_bank [get_full_name $pin]]}]
        if {$into && $inside} {
            return [get_full_name [get_nets -of_objects $pin]]
        }
        if {!$into && !$inside && $previous ne ""} {
            return [get_full_name [get_nets -of_objects $previous]]
        }
        if {$inside} {
            set previous $pin
        }
    }
    return ""
}

# Worst path to every endpoint of the session's check
proc endpoints {pass} {
    set table [open $::prefix.$pass.ends.tsv w]
    row $table endpoint startpoint start_kind end_kind scan slack_ps arrival_ps capture_ps launch_ps start_clock end_clock crossing
    set count 0
    foreach end [find_timing_paths -path_delay $::side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end pin]
        set start [get_property $end startpoint]
        set start_clock [get_property $end startpoint_clock]
        set end_clock [$end target_clk]
        set end_name [get_full_name $pin]
        set start_name [get_full_name $start]
        set through ""
        if {$::flat && [in_bank $end_name] != [in_bank $start_name]} {
            set through [crossing $end]
        }
        set launch [ps [[lindex [get_property $end points] 0] arrival]]
        dict set ::timed $pass $end_name [list [ps [$end data_arrival_time]] [ps [$end target_clk_delay]]]
        row $table $end_name $start_name [kind $start] [expr {[$end is_output_delay] ? "port" : [kind $pin]}] \
            [scan_link $pin $start] [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end target_clk_delay]] $launch \
            [expr {$start_clock in {NULL ""} ? "" : [get_name $start_clock]}] \
            [expr {$end_clock in {NULL ""} ? "" : [get_name $end_clock]}] $through
        incr count
    }
    close $table
    if {!$count} {
        error "no timed endpoint in the $pass pass"
    }
    return $count
}

proc group_ports {patterns direction} {
    set found {}
    foreach pattern [split $patterns ,] {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend found $port
            }
        }
    }
    return $found
}

# Worst path from or to each port group, and the clock at each pin that a
# port budget refers to
proc groups {pass} {
    set table [open $::prefix.$pass.groups.tsv w]
    row $table group direction ports slack_ps endpoint startpoint
    foreach item $::port_groups {
        if {![regexp {^([^=]+)=(.+)$} $item -> name patterns]} {
            error "port group $item is not name=pattern,pattern"
        }
        foreach direction {in out} kind {input output} option {-from -to} {
            set ports [group_ports $patterns $kind]
            if {![llength $ports]} continue
            set found [find_timing_paths -path_delay $::side $option $ports -group_path_count 1 -endpoint_path_count 1]
            if {![llength $found]} {
                row $table $name $direction [llength $ports] NA - -
                continue
            }
            set end [lindex $found 0]
            row $table $name $direction [llength $ports] [ps [$end slack]] [get_full_name [$end pin]] \
                [get_full_name [get_property $end startpoint]]
        }
    }
    close $table
    set table [open $::prefix.$pass.references.tsv w]
    row $table pin late_ps early_ps
    foreach name [lsort [dict keys $::references]] {
        set pin [endpoint $name]
        row $table $name [arrival $pin rise max] [arrival $pin rise min]
    }
    close $table
}

# A pin or port by its exact name, without the patterns' brackets
proc endpoint {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL"} {
        error "endpoint $name not found"
    }
    return $pin
}

# Every point of the worst path to each listed endpoint
proc details {pass names} {
    set table [open $::prefix.$pass.paths.tsv w]
    row $table endpoint slack_ps capture_ps index pin edge arrival_ps driver net
    foreach name $names {
        set pin [endpoint $name]
        set found [find_timing_paths -path_delay $::side -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
            error "no path to $name in the $pass pass"
        }
        set end [lindex $found 0]
        set index 0
        foreach point [get_property $end points] {
            set at [$point pin]
            # A port's net carries its name.
            set net [expr {[$at is_top_level_port] ? "" : [get_nets -quiet -of_objects $at]}]
            set net_name [expr {[$at is_top_level_port] ? [get_full_name $at] : "-"}]
            if {$net ni {"" NULL}} {
                set net_name [get_full_name $net]
            }
            row $table $name [ps [$end slack]] [ps [$end target_clk_delay]] $index [get_full_name $at] \
                [edge_name $point] [ps [$point arrival]] [expr {[$at is_driver] ? 1 : 0}] $net_name
            incr index
        }
    }
    close $table
}

proc edge_name {point} {
    set edge [$point edge]
    if {[catch {$edge name} name]} {
        return $edge
    }
    return $name
}

# Capture clock of one endpoint as the current parasitics give it
proc capture {name} {
    set found [find_timing_paths -path_delay $::side -to [endpoint $name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} {
        error "no path to $name"
    }
    set end [lindex $found 0]
    list [ps [$end target_clk_delay]] [ps [$end slack]]
}

proc worst {} {
    ps [sta::worst_slack_cmd $::side]
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "coupling_bound: FAIL $message"
}

if {[catch {

# Session
set level [setting CB_LEVEL]
set mode [setting CB_MODE]
set corner [setting CB_CORNER]
set grade [setting CLK_PERIOD_PS]
set checks {SS {max setup} FF {min hold}}
if {![dict exists $checks $corner]} {
    error "CB_CORNER is $corner, and only SS (setup) and FF (hold) are timed"
}
lassign [dict get $checks $corner] side check
set flat [expr {$level eq "flat"}]
set prefix [setting CB_OUT]
set libs [setting CB_LIBS]
set sdc [setting CB_SDC]
set spef [setting CB_SPEF]
set late [setting CB_SPEF_LATE]
set signoff_spef [setting CB_SIGNOFF_SPEF]
set session_tolerance [setting CB_SESSION_TOLERANCE_PS]
set reference [setting CB_REFERENCE]
set tolerance [setting CB_TOLERANCE_PS]
set port_groups [setting CB_PORT_GROUPS]
set classify [setting CB_CLASSIFY]
set late_factor [optional CB_LATE_FACTOR ""]
set inputs [list {*}$libs $sdc $spef $late $signoff_spef]
if {$flat} {
    set top_netlist [setting CB_TOP_NETLIST]
    set bank_netlist [setting CB_BANK_NETLIST]
    set bank_signoff [setting CB_BANK_SIGNOFF_SPEF]
    set bank_sdc [setting CB_BANK_SDC]
    lappend inputs $top_netlist $bank_netlist $bank_signoff $bank_sdc
} else {
    set odb [setting CB_ODB]
    lappend inputs $odb
}
foreach file $inputs {
    if {![file readable $file]} {
        error "missing file $file"
    }
}
file mkdir [file dirname $prefix]
set started [clock seconds]

# Reference figure: sign-off's worst slack of this check, from its facts
# file, or a figure in ps for the flat session
if {[string is double -strict $reference]} {
    set expected [format %.3f $reference]
} else {
    if {![file readable $reference]} {
        error "missing file $reference"
    }
    set stream [open $reference]
    set expected ""
    foreach line [split [read $stream] \n] {
        if {[regexp "^worst\t$side\t(\[-0-9.eE+\]+)$" $line -> value]} {
            set expected [format %.3f [expr {$value * 1000}]]
        }
    }
    close $stream
    if {$expected eq ""} {
        error "no worst $side slack in $reference"
    }
}

# Layout and views
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}
foreach lib $libs {
    read_liberty $lib
}
set signoff_sets [list "" $signoff_spef]
set banks {}
if {$flat} {
    read_verilog $top_netlist
    read_verilog $bank_netlist
    link_design pb_top
    set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -quiet -filter "ref_name == pb_bank"] { get_full_name $cell }]]
    if {![llength $banks]} {
        error "$top_netlist holds no pb_bank instance"
    }
    foreach bank $banks {
        lappend signoff_sets $bank $bank_signoff
    }
} else {
    read_db $odb
}
sta::set_path_divider /
parasitics signoff

# Constraints
# Each pin that a port budget refers to is noted as the SDC names it.
set references [dict create]
foreach command {set_input_delay set_output_delay} {
    rename ::sta::$command ::sta::cb_$command
    if {[info commands ::$command] ne ""} {
        rename ::$command {}
    }
    proc ::sta::$command {args} [format {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            foreach pin [sta::get_port_pins_error pins [lindex $args $at+1]] {
                dict set ::references [get_full_name $pin] 1
            }
        }
        uplevel 1 [list ::sta::cb_%s {*}$args]
    } $command]
    interp alias {} ::$command {} ::sta::$command
}

set ::clock_tree_built 1
if {$flat} {
    # The top's port budgets count from the mean arrival at its own flops,
    # as in its own sign-off, so the banks' clock loads are cut while its
    # SDC is read.
    set cut {}
    foreach bank $banks {
        set escaped [string map {[ \\[ ] \\]} $bank]
        lappend cut {*}[get_pins -quiet -of_objects [get_nets $escaped/clk] -filter "direction == input"]
    }
    if {![llength $cut]} {
        error "no clock load found inside the banks"
    }
    set_disable_timing $cut
    read_sdc $sdc
    unset_disable_timing $cut
    read_sdc $bank_sdc
} else {
    read_sdc $sdc
}

# Analysis as sign-off sets it
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off's own parasitics first, which must give its figure closely, so
# that a difference at factor 1 is the extraction's. Once the SDC has asked
# for arrivals, the timer keeps each net's reduced model, so the parasitics
# are read again as sign-off does.
# In sta, the flat design read its SPEFs again before any timing gave
# -160 ps against +22.3 ps with the same files, so it is timed once first.
if {$flat} {
    worst
}
parasitics signoff
set figures [dict create]
annotation signoff
dict set figures signoff_spef [worst]
puts "coupling_bound: sign-off's SPEF gives $check [dict get $figures signoff_spef] ps, sign-off $expected ps"
if {abs([dict get $figures signoff_spef] - $expected) > $session_tolerance} {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2 > $prefix.signoff_spef.rpt
    error "sign-off's SPEF gives $check slack [dict get $figures signoff_spef] ps against sign-off's $expected ps"
}

# Bound
# It is timed ahead of factor 1, which then needs one reading of the
# parasitics for its figures and the listed paths alike.
parasitics bound
annotation bound
dict set figures bound [worst]
dict set figures bound_ends [endpoints bound]
groups bound
puts "coupling_bound: bound $check [dict get $figures bound] ps"

# Worst paths of each class, as the report lists them
set listed [exec {*}$classify --ends $prefix.bound.ends.tsv]
set names [lsearch -all -inline -not -exact [split $listed \n] ""]
if {![llength $names]} {
    error "no endpoint chosen for the path lists"
}
details bound $names

# Capture clocks at FF: the worst scan link and register link of each
# level's own sessions
set probes {}
if {$corner eq "FF" && !$flat} {
    foreach {label flag} {scan 1 register 0} {
        set worst_slack ""
        set stream [open $prefix.bound.ends.tsv]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] name start start_kind end_kind scan slack
            if {$start_kind ne "register" || $end_kind ne "register" || $scan != $flag} continue
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
                set chosen $name
            }
        }
        close $stream
        if {$worst_slack ne ""} {
            lappend probes $label $chosen
        }
    }
}
set captured [dict create]
foreach {label name} $probes {
    dict set captured $label bound [capture $name]
}

# Factor 1
parasitics nominal
annotation nominal
# Against sign-off's SPEF in this session, so that the difference is the
# extraction's alone
dict set figures nominal [worst]
set difference [expr {[dict get $figures nominal] - [dict get $figures signoff_spef]}]
puts "coupling_bound: factor 1 $check [dict get $figures nominal] ps, sign-off's SPEF\
    [dict get $figures signoff_spef] ps"
if {abs($difference) > $tolerance} {
    error "factor 1 gives $check slack [dict get $figures nominal] ps against [dict get $figures signoff_spef] ps\
        with sign-off's SPEF"
}
dict set figures nominal_ends [endpoints nominal]
groups nominal
details nominal $names
foreach {label name} $probes {
    dict set captured $label nominal [capture $name]
}

# Each side's factor must move the delays at most endpoints: the late side
# moves data arrivals at SS and capture clocks at FF, the early side the
# other. A factor that is not applied still moves a few, where the worst
# path to an endpoint changes with the other side's clock.
set moved {arrival 0 capture 0}
set compared 0
dict for {name times} [dict get $::timed bound] {
    if {![dict exists $::timed nominal $name]} continue
    incr compared
    foreach label {arrival capture} now $times before [dict get $::timed nominal $name] {
        if {abs($now - $before) > 0.001} {
            dict incr moved $label
        }
    }
}
set late_label [expr {$side eq "max" ? "arrival" : "capture"}]
set early_label [expr {$side eq "max" ? "capture" : "arrival"}]
dict set figures late_moved [dict get $moved $late_label]
dict set figures early_moved [dict get $moved $early_label]
puts "coupling_bound: the late factor moved $late_label at [dict get $moved $late_label] endpoints,\
    the early factor $early_label at [dict get $moved $early_label]"
foreach {label which} [list $late_label late $early_label early] {
    if {2 * [dict get $moved $label] < $compared} {
        error "the $which factor is not applied: it moves the $label at [dict get $moved $label] of $compared endpoints"
    }
}
unset ::timed

if {[llength $probes]} {
    parasitics zero
    dict set figures zero [worst]
    set table [open $prefix.capture.tsv w]
    row $table link endpoint capture_bound_ps capture_nominal_ps capture_zero_ps slack_bound_ps slack_nominal_ps slack_zero_ps
    foreach {label name} $probes {
        dict set captured $label zero [capture $name]
        row $table $label $name {*}[lmap pass {bound nominal zero} { lindex [dict get $captured $label $pass] 0 }] \
            {*}[lmap pass {bound nominal zero} { lindex [dict get $captured $label $pass] 1 }]
    }
    close $table
}

# Session figures
set table [open $prefix.run.tsv w]
row $table figure value
row $table level $level
row $table mode $mode
row $table corner $corner
row $table check $check
row $table period_ps $grade
row $table signoff_ps $expected
row $table late [expr {$late_factor eq "" ? "scaled" : "factor $late_factor"}]
dict for {name value} $figures {
    row $table $name $value
}
row $table references [dict size $references]
row $table seconds [expr {[clock seconds] - $started}]
close $table

} message]} {
    puts $::errorInfo
    puts "coupling_bound: ERROR $message"
    exit 1
}

if {[llength $failures]} {
    exit 1
}
puts "coupling_bound: done, $level $mode $corner $grade in [expr {[clock seconds] - $started}] s"
