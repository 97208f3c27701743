# Flat timing of pb_top with each bank's routed netlist and parasitics

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

proc inside {name prefix} {
    string equal -length [string length $prefix] $prefix $name
}

# Midway between the early and late arrival of a rising clock at a pin, in
# ps, so that the figures leave out the 5% derates.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "no clock arrives at [get_full_name $pin]"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc spread {values} {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    list $low $high [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc row {file cells} {
    puts $file [join $cells "  "]
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "flat_timing: FAIL $message"
}

if {[catch {

# Session
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set checks {SS {max setup} FF {min hold}}
if {![dict exists $checks $corner]} {
    error "FLAT_CORNER is $corner, and only SS (setup) and FF (hold) are timed"
}
lassign [dict get $checks $corner] side check
set report_path [setting FLAT_REPORT]
set summary_path [setting FLAT_SUMMARY]
set libs [setting FLAT_LIBS]
set top_netlist [setting FLAT_TOP_NETLIST]
set bank_netlist [setting FLAT_BANK_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set bank_spef [setting FLAT_BANK_SPEF]
set top_sdc [setting FLAT_TOP_SDC]
set bank_sdc [setting FLAT_BANK_SDC]
set sdcs [list $top_sdc $bank_sdc]
set bank_figures [expr {[info exists ::env(FLAT_BANK_FIGURES)] ? $::env(FLAT_BANK_FIGURES) : ""}]
foreach file [list {*}$libs $top_netlist $bank_netlist $top_spef $bank_spef {*}$sdcs {*}$bank_figures] {
    if {![file readable $file]} {
        error "missing file $file"
    }
}

# The bank's own sign-off figure at this session's grade, for hold inside a
# bank is seen a few ps worse flat than alone on this kit
set alone "n/a"
set bank_config [setting FLAT_BANK_CONFIG]
foreach file $bank_figures {
    set stream [open $file]
    set alone ""
    foreach line [split [read $stream] \n] {
        if {[regexp "^${bank_config},${check}_slack_ns,(\[-0-9.eE+\]+)" $line -> value]} {
            set alone [format %.1f [expr {$value * 1000}]]
        }
    }
    close $stream
    if {$alone eq ""} {
        error "no ${check}_slack_ns of $bank_config in $file"
    }
}

# Netlists
foreach lib $libs {
    read_liberty $lib
}
read_verilog $top_netlist
read_verilog $bank_netlist
link_design pb_top
set banks [get_cells -hierarchical -quiet -filter "ref_name == pb_bank"]
if {![llength $banks]} {
    error "$top_netlist holds no pb_bank instance"
}
set bank_names [lsort -dictionary [lmap bank $banks { get_full_name $bank }]]

# Parasitics
read_spef $top_spef
foreach name $bank_names {
    read_spef -path $name $bank_spef
}

# A driver without parasitics is only allowed where its net has no load,
# as at unread inputs and unused outputs of adders and SRAMs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set bare {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $line -> count]} {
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
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    fail "[llength $bare] driven nets have no parasitics, first [lindex $bare 0]"
}
if {$partial > 0} {
    fail "$partial nets are annotated only in part"
}

# Constraints
# The top's SDC counts its port budgets from the mean clock arrival at its
# flops, and in its own sign-off the banks are macros whose flops do not
# count. Flat, they would move that mean 18 ps earlier at FF and cost the
# top's input ports as much hold, so the banks' clock pins are cut while
# the top's SDC is read.
set bank_clock_loads {}
foreach name $bank_names {
    set escaped [string map {[ \\[ ] \\]} $name]
    set loads [get_pins -quiet -of_objects [get_nets $escaped/clk] -filter "direction == input"]
    if {![llength $loads]} {
        error "no cell takes the clock at $name/clk"
    }
    dict set bank_clock_loads $name $loads
}
set cut [concat {*}[dict values $bank_clock_loads]]
set ::clock_tree_built 1
set_disable_timing $cut
read_sdc $top_sdc
unset_disable_timing $cut
read_sdc $bank_sdc
set_propagated_clock [all_clocks]

with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}
set setup_findings [lsearch -all -inline -regexp [split $setup_text \n] {^(Warning|Error)}]
foreach finding $setup_findings {
    fail "constraints: $finding"
}

# Slack
set period [get_property [get_clocks clk] period]
set wns [sta::worst_slack_cmd $side]
set tns [sta::total_negative_slack_cmd $side]
set violations [sta::endpoint_violation_count $side]
if {$wns < 0} {
    fail "$check slack [ps $wns] ps, $violations endpoints violate"
}

# Clock arrivals at the flops of clk, by bank and at the top
set arrivals [dict create]
set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} continue
    set cell_name [get_full_name $cell]
    set time [clock_arrival $pin]
    dict set arrivals $cell_name $time
    set group top
    foreach name $bank_names {
        if {[inside $cell_name $name/]} {
            set group $name
            break
        }
    }
    dict lappend groups $group $time
}
foreach group [list top {*}$bank_names] {
    if {![dict exists $groups $group]} {
        error "no flop of clk found in $group"
    }
}
set all_mean [lindex [spread [concat {*}[dict values $groups]]] 3]

# Banks
# Budgets of the bank's SDCs, after the mean arrival: the top's part of a
# functional cycle for each grade, 80% of a shift cycle on inputs and 70%
# on outputs, and 30 ps of hold on inputs
if {$mode eq "func"} {
    set grades {
        1000 {input 800 valid 400 output 700}
        833  {input 650 valid 400 output 583}
    }
    set grade [format %.0f $period]
    if {![dict exists $grades $grade]} {
        error "no bank port budgets for a clk period of $grade ps"
    }
    set input_budget [dict get $grades $grade input]
    set valid_budget [dict get $grades $grade valid]
    set output_budget [dict get $grades $grade output]
} else {
    set input_budget [expr {0.80 * $period}]
    set valid_budget $input_budget
    set output_budget [expr {0.70 * $period}]
}
set input_hold [sta::time_sta_ui 30e-12]
set limits [dict create]
foreach name $bank_names {
    set escaped [string map {[ \\[ ] \\]} $name]
    set cells [get_cells $escaped/*]
    set pins [get_pins -quiet $escaped/* -filter "name != clk"]

    set insertion [tcl::mathfunc::max {*}[lmap load [dict get $bank_clock_loads $name] { clock_arrival $load }]]

    set worst_inside ""
    foreach end [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst_inside eq "" || $slack < $worst_inside} {
            set worst_inside $slack
        }
    }

    # Every crossing endpoint with its worst path: slack, the clock skew
    # between the two registers, and the arrival at the first pin past the
    # boundary against the mean arrival at this bank's flops. Only paths
    # from a flop, captured on the next edge (setup) or the same edge
    # (hold), count against the budgets: a path from a top port carries
    # the port's own budget, and the scan inputs' multicycle.
    lassign [spread [dict get $groups $name]] - - - bank_mean
    set capture [expr {$side eq "max" ? [sta::time_ui_sta $period] : 0.0}]
    set worst_crossing ""
    set skews {in {} out {}}
    set uses {in {} out {}}
    set partners {in {} out {}}
    foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst_crossing eq "" || $slack < $worst_crossing} {
            set worst_crossing $slack
        }
        set points [$end points]
        set start [get_full_name [[[lindex $points 0] pin] instance]]
        set finish [get_full_name [[$end pin] instance]]
        set direction [expr {[inside $finish $name/] ? "in" : "out"}]
        if {[dict exists $arrivals $start] && [dict exists $arrivals $finish]} {
            dict lappend skews $direction [expr {[dict get $arrivals $finish] - [dict get $arrivals $start]}]
            dict lappend partners $direction [expr {$direction eq "in" ? $start : $finish}]
        }
        if {abs([$end target_clk_time] - $capture) > 1e-15 || ![dict exists $arrivals $start]} continue
        set previous [lindex $points 0]
        foreach point [lrange $points 1 end] {
            set across [inside [get_full_name [$point pin]] $name/]
            if {$direction eq "out"} {
                set across [expr {!$across}]
            }
            if {!$across} {
                set previous $point
                continue
            }
            set bank_pin [expr {$direction eq "in" ? [$point pin] : [$previous pin]}]
            set port [string range [get_full_name [get_nets -of_objects $bank_pin]] [string length $name/] end]
            set use [expr {[sta::time_sta_ui [$point arrival]] - $bank_mean}]
            if {$side eq "min" && $direction eq "in"} {
                set margin [expr {$use - $input_hold}]
            } elseif {$side eq "min"} {
                set margin $use
            } elseif {$direction eq "out"} {
                set margin [expr {$period - $output_budget - $use}]
            } elseif {$port eq "bw_valid"} {
                set margin [expr {$valid_budget - $use}]
            } else {
                set margin [expr {$input_budget - $use}]
            }
            dict lappend uses $direction [list $margin $use $port]
            break
        }
    }
    if {$worst_crossing eq "" || $worst_inside eq ""} {
        error "no timed path found at $name"
    }
    foreach direction {in out} {
        if {![llength [dict get $skews $direction]]} {
            error "no register pair found across $name ($direction)"
        }
    }
    dict set limits $name [dict create insertion $insertion inside $worst_inside crossing $worst_crossing \
        skews $skews uses $uses partners $partners]
}

# Report
set report [open $report_path w]
row $report [list "Flat timing of pb_top with [llength $bank_names] pb_bank instances, mode $mode, corner $corner, $check"]
puts $report ""
row $report [list "Inputs:"]
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef {*}$sdcs] {
    row $report [list " " $file]
}
puts $report ""
row $report [list "$check WNS [ps $wns] ps, TNS [ps $tns] ps, [expr {$violations}] violating endpoints"]
row $report [list "parasitics: $unannotated unannotated drivers, [llength $bare] of them with loads, $partial partly annotated"]
row $report [list "constraints: [llength $setup_findings] findings of check_setup"]
puts $report ""

puts $report "Bank instances, worst $check slack (ps)"
puts $report [format "%-20s %10s %10s %14s" instance crossing inside "bank alone"]
foreach name $bank_names {
    set bank [dict get $limits $name]
    puts $report [format "%-20s %10.1f %10.1f %14s" $name [dict get $bank crossing] [dict get $bank inside] $alone]
}
puts $report ""

# Port budgets: arrival at the first pin past the boundary, after the
# mean arrival at the bank's flops, and what is left of the sending side's
# share (at FF, over the inputs' 30 ps of hold). An overrun fails, since
# the budgets must hold in all eight placements.
puts $report "Bank port budgets, arrival past the bank pin after the mean arrival at the bank's flops (ps)"
puts $report [format "%-20s %9s %9s %-16s %9s %9s %-16s" instance "into bank" left port "out" left port]
set budget_misses 0
set least_left ""
foreach name $bank_names {
    set cells {}
    foreach direction {in out} {
        set uses [dict get $limits $name uses $direction]
        if {![llength $uses]} {
            error "no single-cycle path found across $name ($direction)"
        }
        lassign [lindex [lsort -real -index 0 $uses] 0] margin use port
        lappend cells $use $margin $port
        if {$margin < 0} {
            incr budget_misses
        }
        if {$least_left eq "" || $margin < $least_left} {
            set least_left $margin
        }
    }
    puts $report [format "%-20s %9.1f %9.1f %-16s %9.1f %9.1f %-16s" $name {*}$cells]
}
if {$budget_misses} {
    puts $report "$budget_misses budgets are overrun"
    fail "$budget_misses bank port budgets are overrun, the worst by [format %.1f [expr {-$least_left}]] ps"
}
puts $report ""

puts $report "Clock of clk, midway between early and late arrival (ps)"
puts $report [format "%-20s %7s %10s %8s %8s %8s %8s" group flops "at clk pin" earliest latest spread mean]
foreach group [list top {*}$bank_names] {
    lassign [spread [dict get $groups $group]] low high width mean
    set pin [expr {$group eq "top" ? "-" : [format %.1f [dict get $limits $group insertion]]}]
    puts $report [format "%-20s %7d %10s %8.1f %8.1f %8.1f %8.1f" $group [llength [dict get $groups $group]] $pin $low $high $width $mean]
}
lassign [spread [dict get $groups top]] - - - top_mean
puts $report [format "mean of every flop of clk %.1f, of the top's own %.1f" $all_mean $top_mean]
puts $report ""

puts $report "Skew between the top's port registers and the bank registers they talk to (ps, capture minus launch)"
puts $report [format "%-20s %10s %10s %10s %10s %10s %10s" instance "top regs" "in min" "in max" "top regs" "out min" "out max"]
set skew_rows {}
foreach name $bank_names {
    set skews [dict get $limits $name skews]
    set partners [dict get $limits $name partners]
    set cells {}
    foreach direction {in out} {
        lassign [spread [dict get $skews $direction]] low high
        lappend cells [llength [lsort -unique [dict get $partners $direction]]] $low $high
    }
    lappend skew_rows [list $name {*}$cells]
    puts $report [format "%-20s %10d %10.1f %10.1f %10d %10.1f %10.1f" $name {*}$cells]
}
puts $report ""

set worst [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
puts $report "Worst [llength $worst] paths"
foreach end $worst {
    puts $report [format "%10s  %s -> %s" [ps [$end slack]] \
        [get_full_name [[lindex [$end points] 0] pin]] [get_full_name [$end pin]]]
}
puts $report ""
close $report
with_output_to_variable paths {
    foreach end $worst {
        report_checks -path_delay $side -to [$end pin] -format full_clock_expanded -fields {slew cap fanout} -digits 2
    }
}
set report [open $report_path a]
puts $report $paths
if {[llength $setup_findings]} {
    puts $report $setup_text
}
close $report

# One line for the summary table, one for the clock table
set worst_crossing [tcl::mathfunc::min {*}[lmap name $bank_names { dict get $limits $name crossing }]]
set worst_inside [tcl::mathfunc::min {*}[lmap name $bank_names { dict get $limits $name inside }]]
set insertions [lmap name $bank_names { dict get $limits $name insertion }]
set spreads [lmap name $bank_names { lindex [spread [dict get $groups $name]] 2 }]
set summary [open $summary_path w]
puts $summary [join [list $mode $corner $check [ps $wns] [ps $tns] $violations \
    [format %.1f $worst_crossing] [format %.1f $worst_inside] $alone \
    [format %.1f [tcl::mathfunc::min {*}$insertions]] [format %.1f [tcl::mathfunc::max {*}$insertions]] \
    [format %.1f [lindex [spread [dict get $groups top]] 2]] [format %.1f [tcl::mathfunc::max {*}$spreads]] \
    [format %.1f [tcl::mathfunc::min {*}[lmap row $skew_rows { lindex $row 2 }]]] \
    [format %.1f [tcl::mathfunc::max {*}[lmap row $skew_rows { lindex $row 3 }]]] \
    [format %.1f [tcl::mathfunc::min {*}[lmap row $skew_rows { lindex $row 5 }]]] \
    [format %.1f [tcl::mathfunc::max {*}[lmap row $skew_rows { lindex $row 6 }]]] \
    [format %.1f $least_left] \
    [expr {[llength $failures] ? "FAIL" : "pass"}]] \t]
close $summary

} message]} {
    puts "flat_timing: ERROR $message"
    exit 1
}

if {[llength $failures]} {
    exit 1
}
puts "flat_timing: pass, $mode $corner $check"
