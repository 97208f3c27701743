# Scan chains stitched by location and clock gate
#
# SCAN_CHAINS lists {clock first_port_bit chains}. The scan flops of each
# clock are cut into vertical stripes of equal count, one chain a stripe.
# A chain climbs the west half of its stripe and comes back down the east
# half in bands, so both of its ends lie near the south edge, where the
# scan ports are. Within a stripe, the flops behind one clock gate then
# follow each other, so that only the joins between gates link flops whose
# clocks are skewed against each other. The tie that drives each scan_out
# port in the RTL gives way to a buffer from the chain's last flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set buffer_master [$db findMaster [lindex $::env(SCAN_OUT_BUFFER) 0]]
set buffer_in [lindex $::env(SCAN_OUT_BUFFER) 1]
set buffer_out [lindex $::env(SCAN_OUT_BUFFER) 2]

# The port that clocks a net, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {A CLK}} {
                    set next [$iterm getNet]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# The clock gate behind a flop, or its clock port for a flop on no gate
proc clock_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            utl::error FLW 941 "clock of [$flop getName] passes [$inst getName], neither a buffer nor a clock gate"
        }
        set net [$input getNet]
    }
    utl::error FLW 942 "no clock gate or port found for [$flop getName]"
}

# The flops of each gate together, the gates in the order of their flops'
# mean place along the stripe's route, each gate's flops in route order
proc group_by_gate {route} {
    set members [dict create]
    set index 0
    foreach flop $route {
        dict lappend members [clock_gate $flop] [list $index $flop]
        incr index
    }
    set keyed {}
    dict for {gate items} $members {
        set mean [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items])}]
        lappend keyed [list $mean [lmap item $items { lindex $item 1 }]]
    }
    concat {*}[lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 930 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Flops in band order along one half of a stripe, each band run the other
# way from the one before
proc band_order {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lmap item $sorted { lindex $item 2 }
}

proc first_stage {flop} {
    foreach pattern $::env(SCAN_NO_CHAIN_END) {
        if {[string match $pattern [$flop getName]]} {
            return 1
        }
    }
    return 0
}

# Scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source eq ""} {
            utl::error FLW 931 "no clock port found for scan flop [$inst getName]"
        }
        dict lappend by_clock $source $inst
    }
}

set chained 0
foreach spec $::env(SCAN_CHAINS) {
    lassign $spec clock first count
    if {![dict exists $by_clock $clock]} {
        utl::error FLW 932 "no scan flops on clock $clock"
    }
    set flops [dict get $by_clock $clock]
    dict unset by_clock $clock
    foreach flop $flops {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            utl::error FLW 933 "falling-edge flop [$flop getName] on clock $clock needs a lockup latch"
        }
    }

    set keyed [lmap flop $flops { list [lindex [center $flop] 0] $flop }]
    set flops [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set stripe [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set chain [group_by_gate [concat \
            [band_order [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
            [band_order [lrange $stripe $half end] $band 0]]]
        if {[llength $chain] > $::env(SCAN_MAX_FLOPS)} {
            utl::error FLW 934 "chain [expr {$first + $k}] would hold [llength $chain] flops"
        }

        # No chain ends on a synchronizer's first stage: the last flop that
        # is none moves to the end.
        if {[first_stage [lindex $chain end]]} {
            set j [expr {[llength $chain] - 2}]
            while {$j >= 0 && [first_stage [lindex $chain $j]]} {
                incr j -1
            }
            if {$j < 0} {
                utl::error FLW 940 "chain [expr {$first + $k}] holds only synchronizer first stages"
            }
            set moved [lindex $chain $j]
            set chain [lreplace $chain $j $j]
            lappend chain $moved
        }

        # Scan input, flop to flop, scan output
        set bit [expr {$first + $k}]
        set previous [port_net "scan_in\[$bit\]"]
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
        }

        set out_net [port_net "scan_out\[$bit\]"]
        set driver [$out_net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 935 "scan_out\[$bit\] has no driver to replace"
        }
        set tie [$driver getInst]
        if {[string match BUF* [[$tie getMaster] getName]]} {
            set buffer $tie
            set tie [[[$buffer findITerm $buffer_in] getNet] getFirstOutput]
            set tie [expr {$tie eq "NULL" ? "NULL" : [$tie getInst]}]
            if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} {
                utl::error FLW 936 "scan_out\[$bit\] is not tied off"
            }
            set old_net [[$buffer findITerm $buffer_in] getNet]
            odb::dbInst_destroy $tie
            [$buffer findITerm $buffer_in] connect $previous
            if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
                odb::dbNet_destroy $old_net
            }
        } elseif {[string match TIE* [[$tie getMaster] getName]]} {
            lassign [$tie getLocation] x y
            odb::dbInst_destroy $tie
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
            [$buffer findITerm $buffer_in] connect $previous
            [$buffer findITerm $buffer_out] connect $out_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            utl::error FLW 936 "scan_out\[$bit\] is driven by [$tie getName], not by a tie"
        }
        incr chained [llength $chain]
        set joins 0
        foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
            if {[clock_gate $a] ne [clock_gate $b]} {
                incr joins
            }
        }
        utl::info FLW 937 "Chain $bit on $clock: [llength $chain] flops, $joins links between clock gates."
    }
}

if {[dict size $by_clock]} {
    utl::error FLW 938 "scan flops on clocks without chains: [dict keys $by_clock]"
}
utl::info FLW 939 "Stitched $chained scan flops."

global_connect
