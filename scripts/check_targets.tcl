# Targets of a routed level that sign-off does not judge
#
# Run by openroad with TARGET_DEF, KIT_LEFS and the level's settings in the
# environment. The bank writes its figures to TARGET_FIGURES, and the top
# reads them from TARGET_BANK_FIGURES to count every bank instance flat.
# Exits 1 on any miss, and on any error.

source [file join [file dirname [info script]] check_common.tcl]
read_layout TARGET_DEF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell counts and areas
# Fill and decap cells are physical only and count nowhere. Taps count in
# the area but not among the logic cells of the SLVT share.
set std_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set bank_instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$name eq "pb_bank"} {
        lappend bank_instances $inst
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[regexp {^TAPCELL} $name]} {
        continue
    }
    incr logic_cells
    if {[regexp {_SL$} $name]} {
        incr slvt_cells
    }
}
puts [format "level cells %d, SLVT %d, cell area %.1f um2, macro area %.1f um2" \
    $logic_cells $slvt_cells $std_area $macro_area]
set level_cells $logic_cells
set level_slvt $slvt_cells

# Bank figures
# The bank's own run writes them; the top multiplies them by its banks.
set figures_out [setting TARGET_FIGURES]
if {$figures_out ne ""} {
    set channel [open $figures_out w]
    puts $channel [list $logic_cells $slvt_cells $std_area $macro_area]
    close $channel
}
if {[llength $bank_instances]} {
    set figures_in [setting TARGET_BANK_FIGURES]
    if {$figures_in eq "" || ![file exists $figures_in]} {
        puts "FAIL: the level has [llength $bank_instances] banks, but no bank figures to count them by"
        exit 1
    }
    set channel [open $figures_in]
    lassign [read $channel] bank_cells bank_slvt bank_std_area bank_macro_area
    close $channel
    set count [llength $bank_instances]
    set logic_cells [expr {$logic_cells + $count * $bank_cells}]
    set slvt_cells [expr {$slvt_cells + $count * $bank_slvt}]
    set std_area [expr {$std_area + $count * $bank_std_area}]
    set macro_area [expr {$macro_area + $count * $bank_macro_area}]
    puts [format "flat with %d banks: cells %d, SLVT %d, cell area %.1f um2, macro area %.1f um2" \
        $count $logic_cells $slvt_cells $std_area $macro_area]
}

# Utilization over the core that the level's settings give
lassign [setting CORE_AREA] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {($std_area + $macro_area) / $core_area}]
set low [setting TARGET_MIN_UTILIZATION 0]
set high [setting TARGET_MAX_UTILIZATION 1]
puts [format "utilization %.3f of a %.2f x %.2f um core (target %s to %s)" \
    $utilization [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $low $high]
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f lies outside %s to %s" $utilization $low $high]
}

# SLVT share of the logic cells, of the level's own and, at the top, flat
set slvt_limit [setting TARGET_MAX_SLVT_SHARE 0.28]
set shares [list level $level_cells $level_slvt]
if {[llength $bank_instances]} {
    lappend shares flat $logic_cells $slvt_cells
}
foreach {scope cells slvt} $shares {
    if {$cells == 0} {
        fail "no logic cells ($scope)"
        continue
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "SLVT share %s %.4f (limit %s)" $scope $share $slvt_limit]
    if {$share > $slvt_limit} {
        fail [format "SLVT share %s %.4f is over %s" $scope $share $slvt_limit]
    }
}

# Channels between neighbouring banks in the row
# The column between banks 3 and 4 holds the sensor and is no channel.
if {[llength $bank_instances]} {
    set channel_limit [setting TARGET_MAX_CHANNEL 12.0]
    set row {}
    foreach inst $bank_instances {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend row [list $index [$inst getBBox]]
    }
    set row [lsort -integer -index 0 $row]
    set widest 0.0
    for {set i 1} {$i < [llength $row]} {incr i} {
        if {$i == [llength $row] / 2} {
            continue
        }
        set west [lindex $row [expr {$i - 1}] 1]
        set east [lindex $row $i 1]
        set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
        set widest [expr {max($widest, $gap)}]
        if {$gap > $channel_limit || $gap < 0} {
            fail [format "the channel west of bank %d is %.2f um, outside 0 to %s" \
                [lindex $row $i 0] $gap $channel_limit]
        }
    }
    puts [format "widest channel %.2f um (limit %s)" $widest $channel_limit]
}

# Keep-out: no cell but the sensor, and no signal wire but the sensor's
# own, over the sensor and its halo
set halo [setting TARGET_SENSOR_HALO]
if {$halo ne ""} {
    set sensors [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pvt_sensor"} continue
        set inst
    }]
    if {[llength $sensors] != 1} {
        puts "FAIL: found [llength $sensors] sensors, not one"
        exit 1
    }
    set sensor_box [[lindex $sensors 0] getBBox]
    set margin [expr {round($halo * $dbu)}]
    set x0 [expr {[$sensor_box xMin] - $margin}]
    set y0 [expr {[$sensor_box yMin] - $margin}]
    set x1 [expr {[$sensor_box xMax] + $margin}]
    set y1 [expr {[$sensor_box yMax] + $margin}]
    set keepout [lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {$value / double($dbu)}] }]
    set sensor_nets {}
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] >= $x1 || [$bbox xMax] <= $x0 || [$bbox yMin] >= $y1 || [$bbox yMax] <= $y0} {
            continue
        }
        if {[[$inst getMaster] getName] eq "pvt_sensor"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend sensor_nets [[$iterm getNet] getName]
                }
            }
            continue
        }
        fail "cell [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
    }

    # Paths of each wire, as segments between its points, widened by half
    # the layer's width
    set crossing 0
    set routed 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getName] in $sensor_nets} {
            continue
        }
        incr routed
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last ""
        set half 0
        for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
            if {$op <= 3} {
                set half [expr {[[$decoder getLayer] getWidth] / 2}]
                set last ""
            } elseif {$op == 4 || $op == 5} {
                lassign [$decoder getPoint] px py
                if {$last eq ""} {
                    set last [list $px $py]
                }
                lassign $last lx ly
                if {min($lx, $px) - $half < $x1 && max($lx, $px) + $half > $x0 &&
                    min($ly, $py) - $half < $y1 && max($ly, $py) + $half > $y0} {
                    fail "signal net [$net getName] has a wire in the keep-out near ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}])"
                    incr crossing
                    break
                }
                set last [list $px $py]
            }
        }
    }
    puts "keep-out $keepout: $routed routed signal nets read, $crossing cross it, sensor nets [lsort -unique $sensor_nets]"
    if {$routed == 0} {
        fail "the layout has no routed signal nets"
    }
}

if {$failures} {
    puts "check_targets: $failures misses"
    exit 1
}
puts "check_targets: clean"
