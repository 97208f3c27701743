# Well taps and end caps

tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# tapcell can leave short rows beside macros (the SRAM corridors) without
# a tap, and no cell may be placed there then. Give each such row one at
# its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $tap_width} {
        continue
    }
    set found 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus FIXED
        incr added
    }
}
utl::info FLW 910 "Added taps in $added rows that had none."
