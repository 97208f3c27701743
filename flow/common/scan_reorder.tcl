# Scan chains ordered by clock tree leaf
#
# The stitch at global placement keeps each clock gate's flops together,
# but the tree did not exist then. Now each run of flops behind one gate
# is ordered again by the leaf net that clocks them, so that a link
# crosses leaves only where the run moves on to its next leaf. A chain
# keeps its flops, its length and its ports; only the order inside a run
# changes, and the run that ends a chain keeps its last flop.

set block [ord::get_db_block]

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# The scan flop or scan_in port that drives a net, through buffers
proc scan_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop $inst]
        }
        if {![is_buffer $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# The input of the buffer next to the last flop, on the way to scan_out
proc tail_input {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set from [[$input getNet] getFirstOutput]
        if {$from ne "NULL" && [is_scan_flop [$from getInst]]} {
            return $input
        }
        set net [$input getNet]
    }
    utl::error FLW 959 "no buffer between a scan flop and [$net getName]"
}

proc clock_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 950 "no clock gate or port found for [$flop getName]"
}

proc leaf {flop} {
    [[$flop findITerm CLK] getNet] getName
}

proc first_stage {flop} {
    foreach pattern $::env(SCAN_NO_CHAIN_END) {
        if {[string match $pattern [$flop getName]]} {
            return 1
        }
    }
    return 0
}

# Each leaf's flops together, the leaves in the order of their flops' mean
# place in the run, each leaf's flops in run order
proc group_by_leaf {run} {
    set members [dict create]
    set index 0
    foreach flop $run {
        dict lappend members [leaf $flop] [list $index $flop]
        incr index
    }
    set keyed {}
    dict for {name items} $members {
        set mean [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items])}]
        lappend keyed [list $mean [lmap item $items { lindex $item 1 }]]
    }
    concat {*}[lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
}

# Links of a chain by what their two flops share
proc link_counts {chain} {
    set counts {gates 0 leaves 0 same 0}
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        if {[clock_gate $a] ne [clock_gate $b]} {
            dict incr counts gates
        } elseif {[leaf $a] ne [leaf $b]} {
            dict incr counts leaves
        } else {
            dict incr counts same
        }
    }
    return $counts
}

# Chains as they stand: each flop's predecessor, then the walk from scan_in
set next [dict create]
set flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr flops
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq "NULL"} {
        utl::error FLW 960 "scan input of [$inst getName] is not connected"
    }
    set source [scan_driver $scan_input]
    if {![llength $source]} {
        utl::error FLW 951 "scan input of [$inst getName] comes from neither a scan flop nor a port"
    }
    lassign $source kind from
    set key [expr {$kind eq "port" ? $from : [$from getName]}]
    if {[dict exists $next $key]} {
        utl::error FLW 952 "$key drives the scan inputs of two flops"
    }
    dict set next $key $inst
}

set ordered 0
set totals {gates 0 leaves 0 same 0}
set before {gates 0 leaves 0 same 0}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match scan_in* $port] || ![dict exists $next $port]} continue
    set bit [string range $port 8 end-1]

    set chain {}
    set key $port
    while {[dict exists $next $key]} {
        set flop [dict get $next $key]
        lappend chain $flop
        set key [$flop getName]
    }
    set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set last [scan_driver $out_net]
    if {$last ne [list flop [lindex $chain end]]} {
        utl::error FLW 953 "chain $bit does not end at scan_out\[$bit\]"
    }

    # Runs behind one gate, each ordered by leaf
    set runs {}
    set run {}
    foreach flop $chain {
        if {[llength $run] && [clock_gate $flop] ne [clock_gate [lindex $run end]]} {
            lappend runs $run
            set run {}
        }
        lappend run $flop
    }
    lappend runs $run
    set order {}
    foreach run [lrange $runs 0 end-1] {
        lappend order {*}[group_by_leaf $run]
    }
    set tail [group_by_leaf [lrange [lindex $runs end] 0 end-1]]
    lappend order {*}$tail [lindex $runs end end]
    if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
        utl::error FLW 954 "chain $bit lost or gained flops in its new order"
    }
    if {[first_stage [lindex $order end]]} {
        utl::error FLW 955 "chain $bit would end on a synchronizer's first stage"
    }
    dict for {kind count} [link_counts $chain] {
        dict incr before $kind $count
    }

    # Scan inputs joined again, each straight to its new predecessor
    set previous [[$block findBTerm $port] getNet]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set out_in [tail_input $out_net]
    if {[$out_in getNet] ne $previous} {
        $out_in disconnect
        $out_in connect $previous
    }

    set counts [link_counts $order]
    dict for {kind count} $counts {
        dict incr totals $kind $count
    }
    incr ordered [llength $order]
    utl::info FLW 956 "Chain $bit: [llength $order] flops, links [dict get $counts same] on one leaf, [dict get $counts leaves] across leaves, [dict get $counts gates] across gates."
}
if {$ordered != $flops} {
    utl::error FLW 957 "$ordered of $flops scan flops lie on chains from scan_in ports"
}

# Buffers left with no load by the new links
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [string match scan_out_buffer* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([$out getITermCount] > 1 || [$out getBTermCount] > 0)} continue
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        if {$in ne "NULL" && [$in getITermCount] == 0 && [$in getBTermCount] == 0} {
            odb::dbNet_destroy $in
        }
        incr removed
        set again 1
    }
}
utl::info FLW 958 "Ordered $ordered scan flops by leaf: links [dict get $totals same] on one leaf, [dict get $totals leaves] across leaves, [dict get $totals gates] across gates (before: [dict get $before same], [dict get $before leaves], [dict get $before gates]); $removed buffers left without load removed."
