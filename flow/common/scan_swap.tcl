# Scan flops in place of plain ones
#
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# with its enable on scan_en. The masters differ in pins, so each flop is
# built anew under its own name and in its own group. Scan inputs are joined later, by
# scan_stitch.tcl. Any other sequential cell has no scan twin and stops
# the flow.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    utl::error FLW 920 "the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
        set twin [$db findMaster "SDF${edge}x${size}_$suffix"]
        if {$twin eq "NULL"} {
            utl::error FLW 921 "no scan twin for $name"
        }
        set nets [dict create]
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set group [$inst getGroup]

        set scan_flop [odb::dbInst_create $block $twin "${inst_name}_scan"]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
        $scan_flop rename $inst_name
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan_flop setOrient $orient
            $scan_flop setLocation $x $y
            $scan_flop setPlacementStatus $status
        }
        incr swapped
    } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* $name] && ![string match SDF* $name]} {
        utl::error FLW 922 "[$inst getName] is a $name, which has no scan twin"
    }
}
utl::info FLW 923 "Swapped $swapped flops for their scan twins."
