# Pins in groups along the die edges
#
# PIN_GROUPS lists {edge {port patterns}}. The ports of all groups on one
# edge are spread evenly along it, in the order of the groups and of the
# patterns, each bus with bit 0 first (west on the south and north edges,
# south on the west and east edges). Neighbouring pins alternate between
# the layers given, so that pins on one layer stand two steps apart.

proc ports_in_order {patterns} {
    set ports {}
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] { get_full_name $port }]
        if {![llength $names]} {
            utl::error FLW 960 "no port matches $pattern"
        }
        lappend ports {*}[lsort -dictionary $names]
    }
    return $ports
}

proc place_pin_groups {groups vertical_layers horizontal_layers margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set left [expr {[$die xMin] / double($dbu)}]
    set right [expr {[$die xMax] / double($dbu)}]
    set bottom [expr {[$die yMin] / double($dbu)}]
    set top [expr {[$die yMax] / double($dbu)}]

    set by_edge [dict create]
    foreach group $groups {
        lassign $group edge patterns
        dict lappend by_edge $edge {*}[ports_in_order $patterns]
    }

    dict for {edge ports} $by_edge {
        switch $edge {
            bottom - top {
                set layers $vertical_layers
                set start [expr {$left + $margin}]
                set span [expr {$right - $left - 2 * $margin}]
            }
            left - right {
                set layers $horizontal_layers
                set start [expr {$bottom + $margin}]
                set span [expr {$top - $bottom - 2 * $margin}]
            }
            default {
                utl::error FLW 961 "unknown edge $edge"
            }
        }
        set step [expr {$span / [llength $ports]}]
        set index 0
        foreach port $ports {
            set along [expr {$start + ($index + 0.5) * $step}]
            switch $edge {
                bottom { set location [list $along $bottom] }
                top { set location [list $along $top] }
                left { set location [list $left $along] }
                right { set location [list $right $along] }
            }
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            incr index
        }
    }
}
