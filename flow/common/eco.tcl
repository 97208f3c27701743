# Hold repair of a routed ECO round in one sign-off mode at FF, in the
# layout tool, on sign-off's extraction and the SDC as it applies that
# eco_timing.tcl wrote in OpenROAD.
#
# The layout flow's last repair times the routed level on its own
# extraction, with the slow and fast corners loaded together and the port
# budgets referred to the register that the clock tree stage picked for
# both. On the top of run g05 it read the register port's hold at FF 7.2 ps
# above sign-off's figure: its reference register arrives 2.0 ps later at
# FF than the one that sign-off picks, and the rest lies in its own
# extraction (not broken down). The layout tool's copy of sign-off's
# helper also picks other registers than sign-off's, so the references
# come from OpenROAD's session, where the helper makes sign-off's choice.
#
# Environment: FAST_LIBS, ECO_ODB, ECO_SPEF, ECO_SDC (as it applies),
# ECO_MODE, ECO_HOLD_MARGIN (ps), ECO_SETTINGS (the timer's settings),
# ECO_REPAIR_TCL, ECO_ODB_OUT, ECO_TAG, ECO_OUT (figures), ECO_DONE
# (written last).

set corner fast
set mode $::env(ECO_MODE)
set check hold
set margin $::env(ECO_HOLD_MARGIN)

foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
if {[info exists ::env(ECO_SETTINGS)]} {
    eval $::env(ECO_SETTINGS)
}
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_common.tcl]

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

# The layout tool's own reading of the same ends comes first, beside
# OpenROAD's figures of the round.
set out [open $::env(ECO_OUT) w]
eco_line $out tool_worst [format %.3f [eco_worst min]]
set ends [eco_ends min $margin 100000]
foreach end $ends {
    eco_line $out tool_end [lindex $end 0] [format %.3f [lindex $end 1]]
}
# The session runs where OpenROAD's timing found ends under the margin. A
# tool that finds none would repair nothing, so the two readings differ
# and the stage stops (seen with a SPEF read with the wrong divider).
if {![llength $ends]} {
    close $out
    error "eco: OpenROAD's timing has hold ends under $margin ps in mode $mode, and the layout tool none"
}
set cells_before [eco_cells]
source $::env(ECO_REPAIR_TCL)
global_connect
# On the layout tool's extraction of the new routes; the next round reads
# sign-off's again.
eco_line $out repaired [format %.3f [eco_worst min]] cells [expr {[eco_cells] - $cells_before}]
write_db $::env(ECO_ODB_OUT)
close $out

set done [open $::env(ECO_DONE) w]
puts $done ok
close $done
