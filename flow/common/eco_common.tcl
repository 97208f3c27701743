# Procedures of the routed ECO's sessions (eco_timing.tcl, eco.tcl)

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

# A line of the session's figures: tag, mode, corner, check, then the rest
proc eco_line {out args} {
    puts $out [join [list $::env(ECO_TAG) $::mode $::corner $::check {*}$args] "\t"]
}
