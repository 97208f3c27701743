# Bank floorplan: SRAM tiers in the north, pins on the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMs by their masters, data columns in the order of their names
set data_srams {}
set meta_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend data_srams [$inst getName] }
        fakeram_256x64 { lappend meta_srams [$inst getName] }
    }
}
set data_srams [lsort -dictionary $data_srams]
if {[llength $data_srams] != 8 || [llength $meta_srams] != 1} {
    utl::error FLW 901 "expected 8 data SRAMs and 1 meta SRAM, found [llength $data_srams] and [llength $meta_srams]"
}
set data_master [[$block findInst [lindex $data_srams 0]] getMaster]
set meta_master [[$block findInst [lindex $meta_srams 0]] getMaster]
set sram_width [expr {[$data_master getWidth] / double($dbu)}]
set sram_height [expr {[$data_master getHeight] / double($dbu)}]
set meta_height [expr {[$meta_master getHeight] / double($dbu)}]

# SRAM pins sit on the west edge (M4), so each SRAM's lower-left corner
# goes on the M4 track grid in y. Corridor rows run to the SRAM sides, and
# a rail that ends within 60 nm of an SRAM corner breaks the end-of-line
# rules of M1 and M2, so neither horizontal edge may lie that close to a
# row boundary. Each SRAM moves down one track at a time until both are
# clear.
proc place_below {top height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set base [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
    set pitch [expr {[[$row getSite] getHeight] / double($dbu)}]
    set y [expr {floor(($top - $height) / 0.048 + 1e-6) * 0.048}]
    while 1 {
        set clear 1
        foreach edge [list $y [expr {$y + $height}]] {
            set offset [expr {fmod($edge - $base + 1e-6, $pitch)}]
            if {$offset < 0.06 || $offset > $pitch - 0.06} {
                set clear 0
            }
        }
        if {$clear} {
            return $y
        }
        set y [expr {$y - 0.048}]
    }
}

# Columns of each tier, west to east: a mirrored SRAM and an unmirrored
# one face each other across a corridor, twice. The outer SRAMs are flush
# with the core, so that no narrow strip of rows is left beside them, and
# the inner two abut.
set corridor $::env(SRAM_CORRIDOR)
set east_x [expr {$core_right - $sram_width}]
set inner_x [expr {$east_x - $corridor - $sram_width}]
set columns [list \
    [list $core_left MY] \
    [list [expr {$inner_x - $sram_width}] R0] \
    [list $inner_x MY] \
    [list $east_x R0]]
set west_corridor [expr {$inner_x - $sram_width - $core_left - $sram_width}]
if {$west_corridor < $corridor - 0.1} {
    utl::error FLW 902 "core too narrow for four SRAMs and two corridors of $corridor um"
}

# Tiers flush with the core top, a quarter micron apart so that the pins
# at the end of one tier keep clear of the other tier's corner.
set upper_y [place_below $core_top $sram_height]
set lower_y [place_below [expr {$upper_y - 0.24}] $sram_height]
set index 0
foreach y [list $upper_y $lower_y] {
    foreach column $columns {
        lassign $column x orientation
        place_macro -macro_name [lindex $data_srams $index] -location [list $x $y] -orientation $orientation -exact
        incr index
    }
}

# Meta SRAM below the west column, its pins facing east into the south band
set meta_y [place_below $lower_y $meta_height]
place_macro -macro_name [lindex $meta_srams 0] -location [list $core_left $meta_y] -orientation MY -exact

foreach name [concat $data_srams $meta_srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Pins on the south edge, clk near its middle
source $::env(FLOW_COMMON_DIR)/pins.tcl
place_pin_groups $::env(PIN_GROUPS) $::env(PIN_LAYERS) {M4 M6} 1.0
