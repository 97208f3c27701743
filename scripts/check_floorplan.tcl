# Floorplan and scan targets of a placed level
#
# Run by openroad with CHECK_DEF and the level's settings (config.mk) in the
# environment: utilization, keep-outs, macros, supplies, pins, scan chains
# and routing layers. Exits 1 on any miss, and on any error.

source [file join [file dirname [info script]] check_common.tcl]
read_layout CHECK_DEF

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The level's core as its settings give it. The top cuts its rows under the
# banks and the sensor, and the database then reads a smaller core.
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
if {[setting CORE_AREA] ne ""} {
    set core [lmap value [setting CORE_AREA] { expr {round($value * $dbu)} }]
}
lassign $core core_lx core_ly core_ux core_uy
set die [$block getDieArea]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Utilization: cells, taps and macros over the core, without fill
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$area / (double($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "utilization %.3f (limit %s)" $utilization [setting CHECK_MAX_UTILIZATION 1]]
if {$utilization > [setting CHECK_MAX_UTILIZATION 1]} {
    fail "utilization [format %.3f $utilization] is over [setting CHECK_MAX_UTILIZATION]"
}

# Keep-outs: boxes in um that hold no cell
foreach box [setting CHECK_KEEPOUTS] {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
            fail "[$inst getName] lies in the keep-out $box"
        }
    }
}

# Macros: allowed orientation, fixed, inside the core, on the manufacturing
# grid, apart from each other
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set orientations [setting CHECK_MACRO_ORIENTATIONS {R0 MY}]
foreach macro $macros {
    set name [$macro getName]
    set bbox [$macro getBBox]
    if {[$macro getOrient] ni $orientations} {
        fail "$name is placed [$macro getOrient], not one of $orientations"
    }
    if {![$macro isFixed]} {
        fail "$name is not fixed"
    }
    if {[$bbox xMin] < $core_lx || [$bbox yMin] < $core_ly || [$bbox xMax] > $core_ux || [$bbox yMax] > $core_uy} {
        fail "$name leaves the core"
    }
    if {[$bbox xMin] % $grid || [$bbox yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [string compare $name [$other getName]] < 0} {
            set obox [$other getBBox]
            if {[$bbox xMin] < [$obox xMax] && [$bbox xMax] > [$obox xMin] && [$bbox yMin] < [$obox yMax] && [$bbox yMax] > [$obox yMin]} {
                fail "$name overlaps [$other getName]"
            }
        }
    }
}
puts "macros [llength $macros]"

# Supplies: every supply pin on a net of its kind, and each supply net
# whole as far as its grid goes (cells may not stand on their rows yet)
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr unconnected] <= 10} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set terminals [expr {[setting CHECK_GRID_TERMINALS 1] ? {} : {-dont_require_terminals}}]
        if {[catch {check_power_grid -floorplanning {*}$terminals -net [$net getName]} message]} {
            fail "supply net [$net getName]: $message"
        }
    }
}

# Pins: each group on its edge, in order along it, bit 0 first
set edge_coordinate [dict create \
    bottom [list y [$die yMin]] top [list y [$die yMax]] \
    left [list x [$die xMin]] right [list x [$die xMax]]]
set grouped {}
set sequences [dict create]
foreach group [setting PIN_GROUPS] {
    lassign $group edge patterns
    foreach pattern $patterns {
        set names [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $names]} {
            fail "no port matches $pattern"
        }
        foreach name $names {
            lappend grouped $name
            dict lappend sequences $edge $name
        }
    }
}
dict for {edge names} $sequences {
    lassign [dict get $edge_coordinate $edge] axis value
    set previous ""
    set previous_name ""
    foreach name $names {
        set bterm [$block findBTerm $name]
        set bbox [$bterm getBBox]
        if {![llength [$bterm getBPins]]} {
            fail "$name is not placed"
            continue
        }
        if {$axis eq "y"} {
            set on_edge [expr {[$bbox yMin] == $value || [$bbox yMax] == $value}]
            set along [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        } else {
            set on_edge [expr {[$bbox xMin] == $value || [$bbox xMax] == $value}]
            set along [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        }
        if {!$on_edge} {
            fail "$name is not on the $edge edge"
        }
        if {$previous ne "" && $along <= $previous} {
            fail "$name comes before $previous_name on the $edge edge"
        }
        set previous $along
        set previous_name $name
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $grouped} {
        fail "[$bterm getName] is in no pin group"
    }
}
puts "pins [llength $grouped] in [llength [setting PIN_GROUPS]] groups"

# Scan chains: traced from each scan input, through buffers and inverters,
# from flop to flop to the scan output
proc single_stage {master} {
    expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}
}

proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[single_stage $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set limit [setting SCAN_MAX_FLOPS 1200]
foreach spec [setting SCAN_CHAINS] {
    lassign $spec clock first count
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        set port [$block findBTerm "scan_in\[$bit\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "chain $bit has no scan_in\[$bit\]"
            continue
        }
        set net [$port getNet]
        set flops {}
        set end ""
        while {$end eq "" && [llength $flops] <= $scan_flops} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                fail "chain $bit forks or stops after [llength $flops] flops"
                break
            }
            set term [lindex $next 0]
            if {[string match *dbBTerm* $term]} {
                set end [$term getName]
                break
            }
            set flop [$term getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail "chain $bit stops at [$flop getName]"
                break
            }
        }
        if {$end ne "" && $end ne "scan_out\[$bit\]"} {
            fail "chain $bit ends at $end"
        }
        if {[llength $flops] > $limit} {
            fail "chain $bit holds [llength $flops] flops, over $limit"
        }
        set clocks [lsort -unique [lmap flop $flops { clock_source [[$flop findITerm CLK] getNet] }]]
        if {$clocks ne [list $clock]} {
            fail "chain $bit is clocked by {$clocks}, not $clock alone"
        }
        if {[llength $flops]} {
            set last [[lindex $flops end] getName]
            foreach pattern [setting SCAN_NO_CHAIN_END] {
                if {[string match $pattern $last]} {
                    fail "chain $bit ends on $last, a synchronizer's first stage"
                }
            }
        }
        puts "chain $bit: [llength $flops] flops on $clock"
        incr chained [llength $flops]
    }
}
if {$chained != $scan_flops} {
    fail "$chained flops on chains, of $scan_flops scan flops"
}

# Highest routing level of a wire's paths. The decoder's opcodes 0 to 3
# (path, junction, short, virtual wire) start a path on a layer; 12 ends.
proc wire_top_level {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
        if {$op <= 3} {
            set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
        }
    }
    return $level
}

# Routing layers: pins and signal wires at or below the top routing layer,
# supply straps at or below the top supply layer
set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set supply_layer [$tech findLayer [setting CHECK_MAX_SUPPLY_LAYER [setting MAX_ROUTING_LAYER]]]
if {$top_layer eq "NULL"} {
    fail "no routing layer [setting MAX_ROUTING_LAYER]"
} else {
    set top_level [$top_layer getRoutingLevel]
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
                    fail "supply net [$net getName] has a strap on [$layer getName]"
                    break
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_top_level $wire] > $top_level} {
            fail "net [$net getName] is routed above [$top_layer getName]"
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: clean"
