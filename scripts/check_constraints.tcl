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

# Every query of the constraints must find something.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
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

# check_setup prints nothing on a clean design, else a line for each gap.
with_output_to_variable report { check_setup -verbose }
foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
        puts "FAIL: $line"
        incr findings
    }
}

if {$findings} {
    puts "check_constraints: $findings findings in [file tail $::env(CHECK_SDC)]"
    exit 1
}
puts "check_constraints: [file tail $::env(CHECK_SDC)] clean"
