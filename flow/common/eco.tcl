# One session of the routed ECO: the routed level in one sign-off mode at
# one corner, with sign-off's parasitics, and where asked the hold repair
# of that mode.
#
# The layout flow's last repair times the routed level on its own
# extraction, with the slow and fast corners loaded together and the port
# budgets referred to the register that the clock tree stage picked for
# both. On the top of run g05 it read the register port's hold at FF 7.2 ps
# above sign-off's figure: its reference register arrives 2.0 ps later at
# FF than the one that sign-off picks, and the rest lies in its own
# extraction (not broken down). This session reads OpenROAD's extraction,
# which equals sign-off's, first, and then the mode's own SDC with one
# corner loaded, as sign-off does, so that the budgets refer to sign-off's
# register; it read that hold within 0.05 ps of sign-off's.
#
# Environment: ECO_ODB, ECO_SPEF, ECO_SDC, ECO_MODE, ECO_CORNER (slow or
# fast), ECO_PERIOD_PS (the functional mode's clock), ECO_HOLD_MARGIN (ps),
# ECO_TAG and ECO_OUT (figures of the session), ECO_DONE (written last);
# for a repair ECO_REPAIR_TCL and ECO_ODB_OUT; ECO_SETTINGS are the timer's
# settings.

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)

foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)

if {[info exists ::env(ECO_SETTINGS)]} {
    eval $::env(ECO_SETTINGS)
}
# The parasitics come first, since the SDC's port budgets measure the tree.
read_spef $::env(ECO_SPEF)
if {$mode eq "func"} {
    set ::env(CLK_PERIOD_PS) $::env(ECO_PERIOD_PS)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Ends under a slack, worst first, at most count of each path group:
# {pin slack_ps}
proc eco_ends {min_max limit count} {
    set ends {}
    foreach path [find_timing_paths -path_delay $min_max -slack_max $limit -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return [lsort -real -index 1 $ends]
}

proc eco_worst {min_max} {
    set paths [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "eco: no $min_max path in mode $::mode at $::corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# Lines of the session's report: tag, mode, corner, check, then what
set out [open $::env(ECO_OUT) w]
proc eco_line {out args} {
    puts $out [join [list $::env(ECO_TAG) $::mode $::corner $::check {*}$args] "\t"]
}

# Hold at FF: every end under the margin. Setup at SS: the five worst ends,
# for the cost of the repair.
if {$corner eq "fast"} {
    set check hold
    set worst [eco_worst min]
    set ends [eco_ends min $margin 100000]
} else {
    set check setup
    set worst [eco_worst max]
    set ends [lrange [eco_ends max 1e9 5] 0 4]
}
eco_line $out worst [format %.3f $worst]
foreach end $ends {
    eco_line $out end [lindex $end 0] [format %.3f [lindex $end 1]]
}

# Cells that carry logic, fillers and taps left out
proc eco_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set edited 0
if {[info exists ::env(ECO_REPAIR_TCL)] && $check eq "hold" && [llength $ends]} {
    set cells_before [eco_cells]
    source $::env(ECO_REPAIR_TCL)
    global_connect
    set edited 1
    # On the layout tool's own extraction of the new routes; the next
    # round reads sign-off's again.
    eco_line $out repaired [format %.3f [eco_worst min]] cells [expr {[eco_cells] - $cells_before}]
    write_db $::env(ECO_ODB_OUT)
}
eco_line $out edited $edited
close $out

set done [open $::env(ECO_DONE) w]
puts $done ok
close $done
