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

# SRAM pins sit on the west edge (M4). Lower-left corners go on the M4
# track grid in y so that every pin lies on a track.
proc on_track {y} {
    expr {floor($y / 0.048 + 1e-6) * 0.048}
}

# Columns of each tier, west to east: a mirrored SRAM and an unmirrored
# one face each other across a corridor, twice. The outer SRAMs are
# flush with the core so that no narrow row strip is left beside them.
set corridor $::env(SRAM_CORRIDOR)
set columns [list \
    [list $core_left MY] \
    [list [expr {$core_left + $sram_width + $corridor}] R0] \
    [list [expr {$core_right - 2 * $sram_width - $corridor}] MY] \
    [list [expr {$core_right - $sram_width}] R0]]
if {[lindex $columns 2 0] < [lindex $columns 1 0] + $sram_width} {
    utl::error FLW 902 "core too narrow for four SRAMs and two corridors of $corridor um"
}

set upper_y [on_track [expr {$core_top - $sram_height}]]
set lower_y [on_track [expr {$upper_y - $sram_height}]]
set index 0
foreach y [list $upper_y $lower_y] {
    foreach column $columns {
        lassign $column x orientation
        place_macro -macro_name [lindex $data_srams $index] -location [list $x $y] -orientation $orientation -exact
        incr index
    }
}

# Meta SRAM below the west column, its pins facing east into the south band
set meta_y [on_track [expr {$lower_y - $meta_height}]]
place_macro -macro_name [lindex $meta_srams 0] -location [list $core_left $meta_y] -orientation MY -exact

foreach name [concat $data_srams $meta_srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Pins on the south edge, clk near its middle
source $::env(FLOW_COMMON_DIR)/pins.tcl
place_pin_groups $::env(PIN_GROUPS) $::env(PIN_LAYERS) {M4 M6} 1.0
