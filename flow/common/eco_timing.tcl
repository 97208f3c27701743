# Timing of a routed ECO round in one sign-off mode at one corner, as
# sign-off times it: OpenROAD's timer, the round's DEF with sign-off's
# extraction, the mode's own SDC with one corner loaded and the parasitics
# read before it, since its port budgets measure the tree. The session
# writes the SDC as it applies (every port budget naming its reference
# register) for the repair session, and the figures of the round.
#
# Environment: ECO_LEFS, SLOW_LIBS or FAST_LIBS, ECO_DEF, ECO_SPEF,
# ECO_MODE_SDC, ECO_MODE, ECO_CORNER (slow or fast), ECO_PERIOD_PS (the
# functional mode's clock), ECO_HOLD_MARGIN (ps), ECO_TAG, ECO_SDC_OUT,
# ECO_OUT (figures), ECO_DONE (written last).

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_def $::env(ECO_DEF)

# Instance names may hold '/', so the SPEF is read with its own divider.
set spef $::env(ECO_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

if {$mode eq "func"} {
    set ::env(CLK_PERIOD_PS) $::env(ECO_PERIOD_PS)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(ECO_SDC_OUT)

source [file join [file dirname [info script]] eco_common.tcl]

# Hold at FF: every end under the margin. Setup at SS: the five worst ends,
# for the cost of a repair.
set out [open $::env(ECO_OUT) w]
if {$corner eq "fast"} {
    set check hold
    eco_line $out worst [format %.3f [eco_worst min]]
    set ends [eco_ends min $margin 100000]
} else {
    set check setup
    eco_line $out worst [format %.3f [eco_worst max]]
    set ends [lrange [eco_ends max 1e9 5] 0 4]
}
foreach end $ends {
    eco_line $out end [lindex $end 0] [format %.3f [lindex $end 1]]
}
close $out

set done [open $::env(ECO_DONE) w]
puts $done ok
close $done
