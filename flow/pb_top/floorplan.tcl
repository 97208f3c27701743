# Top floorplan: bank row, sensor keep-out, blockages and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Banks, ordered by their index in g_bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pb_bank"} {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
if {$bank_count != 8} {
  error "floorplan: found $bank_count banks, the bank row is laid out for 8"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvt_sensor"} {
    set sensor $inst
  }
}
if {$sensor eq ""} {
  error "floorplan: no pvt_sensor instance"
}
set sensor_width [ord::dbu_to_microns [[$sensor getMaster] getWidth]]
set sensor_height [ord::dbu_to_microns [[$sensor getMaster] getHeight]]

# Bank row
# Banks 0 to 3 start at the west edge of the core and banks 4 to 7 end at
# its east edge, so the sensor column between them takes whatever width the
# die leaves over the 2 um channels. Each origin sits on a multiple of
# 0.144 um, the common step of the M3 and M5 tracks, which puts the banks'
# south-edge pins on the top's tracks.
set step 0.144
set channel 2.0
set bank_y [expr {$core_uy - $bank_height}]
set x [expr {$step * ceil($core_lx / $step)}]
foreach entry [lrange $banks 0 3] {
  dict set bank_x [lindex $entry 0] $x
  set x [expr {$step * ceil(($x + $bank_width + $channel) / $step)}]
}
set x [expr {$step * floor(($core_ux - $bank_width) / $step)}]
foreach entry [lreverse [lrange $banks 4 7]] {
  dict set bank_x [lindex $entry 0] $x
  set x [expr {$step * floor(($x - $channel - $bank_width) / $step)}]
}
foreach entry $banks {
  lassign $entry index inst
  place_macro -macro_name [$inst getName] -location [list [dict get $bank_x $index] $bank_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Column edges as placed
set bank3 [[lindex $banks 3 1] getBBox]
set bank4 [[lindex $banks 4 1] getBBox]
set column_lx [ord::dbu_to_microns [$bank3 xMax]]
set column_ux [ord::dbu_to_microns [$bank4 xMin]]
if {$column_ux - $column_lx < 34.0} {
  error "floorplan: the sensor column is [format %.2f [expr {$column_ux - $column_lx}]] um, under the 34 um keep-out"
}

# Sensor at the north end of the column
set halo 5.0
# The sensor's pins lie on M5 tracks for any origin on the 0.048 um step.
set sensor_x [expr {0.048 * round(($column_lx + $column_ux - $sensor_width) / 2.0 / 0.048)}]
set sensor_y [expr {$core_uy - $halo - $sensor_height}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

set sensor_box [$sensor getBBox]
set keepout_lx [expr {[ord::dbu_to_microns [$sensor_box xMin]] - $halo}]
set keepout_ly [expr {[ord::dbu_to_microns [$sensor_box yMin]] - $halo}]
set keepout_ux [expr {[ord::dbu_to_microns [$sensor_box xMax]] + $halo}]
set keepout_uy [expr {[ord::dbu_to_microns [$sensor_box yMax]] + $halo}]

# Rows under a blockage are cut away, because the tap step places taps
# and end caps in every row it finds, blockage or not.
proc cut_rows {lx ly ux uy} {
  set block [ord::get_db_block]
  set cut_lx [ord::microns_to_dbu $lx]
  set cut_ly [ord::microns_to_dbu $ly]
  set cut_ux [ord::microns_to_dbu $ux]
  set cut_uy [ord::microns_to_dbu $uy]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_ly || [$box yMin] >= $cut_uy || [$box xMax] <= $cut_lx || [$box xMin] >= $cut_ux} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$row getSpacing]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_lx - $row_lx) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_lx $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_lx [expr {$row_lx + $site_width * (($cut_ux - $row_lx + $site_width - 1) / $site_width)}]
    set east_sites [expr {($row_ux - $east_lx) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_lx $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Placement blockages in the column
# The strips beside the keep-out are narrower than a tap spacing, so the
# keep-out's blockage spans the whole column. They carry sens_clk and
# sens_rst_n down from the north edge. Below the keep-out only a 30 um
# band is left for the sensor interface: cells further down the column
# could reach the strip only over the banks, where M7 is the one layer
# left to the top.
create_blockage -region [list $column_lx $keepout_ly $column_ux $keepout_uy]
cut_rows $column_lx $keepout_ly $column_ux $keepout_uy
set interface_ly [expr {$keepout_ly - 30.0}]
create_blockage -region [list $column_lx $bank_y $column_ux $interface_ly]
cut_rows $column_lx $bank_y $column_ux $interface_ly

# Routing blockages over the keep-out
# M1 to M5 are closed over the sensor and its halo, but for the M5 tracks of
# the sensor's own pins across the south halo, so its nets come straight up
# from the logic below. M6 is closed over the halo ring only here, because
# the power grid still has to reach the sensor's M6 supply pins. The
# blockages over the sensor on M6 and M7 follow the grid.
proc add_obstruction {layer lx ly ux uy} {
  odb::dbObstruction_create [ord::get_db_block] $layer \
    [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
    [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
}

set sensor_lx [ord::dbu_to_microns [$sensor_box xMin]]
set sensor_ly [ord::dbu_to_microns [$sensor_box yMin]]
set sensor_ux [ord::dbu_to_microns [$sensor_box xMax]]
set sensor_uy [ord::dbu_to_microns [$sensor_box yMax]]
foreach name {M1 M2 M3 M4} {
  add_obstruction [$tech findLayer $name] $keepout_lx $keepout_ly $keepout_ux $keepout_uy
}

# The M5 corridors run from the halo's south edge past the ends of the
# pins, and each leaves 0.072 um beside a wire on the pin's track, because
# a blockage counts as wide metal.
set pin_layer [$tech findLayer M5]
set pin_centres {}
set pin_top $sensor_ly
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  lappend pin_centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_top [expr {max($pin_top, [ord::dbu_to_microns [$box yMax]])}]
}
set wide_spacing 0.072
set corridor [expr {[ord::dbu_to_microns [$pin_layer getWidth]] / 2.0 + $wide_spacing}]
set corridor_uy [expr {$pin_top + $wide_spacing}]
add_obstruction $pin_layer $keepout_lx $corridor_uy $keepout_ux $keepout_uy
set gap_lx $keepout_lx
foreach centre [lsort -real $pin_centres] {
  add_obstruction $pin_layer $gap_lx $keepout_ly [expr {$centre - $corridor}] $corridor_uy
  set gap_lx [expr {$centre + $corridor}]
}
add_obstruction $pin_layer $gap_lx $keepout_ly $keepout_ux $corridor_uy

set ring_layer [$tech findLayer M6]
add_obstruction $ring_layer $keepout_lx $keepout_ly $keepout_ux $sensor_ly
add_obstruction $ring_layer $keepout_lx $sensor_uy $keepout_ux $keepout_uy
add_obstruction $ring_layer $keepout_lx $sensor_ly $sensor_lx $sensor_uy
add_obstruction $ring_layer $sensor_ux $sensor_ly $keepout_ux $sensor_uy

puts [format "floorplan: core %.2f x %.2f um, banks %.2f x %.2f um, column %.2f um, strip %.2f um" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $bank_width $bank_height \
  [expr {$column_ux - $column_lx}] [expr {$bank_y - $core_ly}]]

source [file join [file dirname [info script]] pins.tcl]

# Placement regions
# Each region holds the cells named to it, and other cells may use it too.
# The handle queues stand at the handle pins, because hd_ready leaves them
# half a cycle, and the register port's access and read data registers at
# its pins on the west edge.

proc port_span {patterns} {
  set xs {}
  set ys {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {![llength $xs]} {
    error "floorplan: no port matches $patterns"
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "floorplan: no cell for region $name"
  }
  puts "floorplan: region $name holds $count cells"
}

set strip_ly [$core yMin]

set reach [ord::microns_to_dbu 30.0]
lassign [port_span {hd0_* hd1_*}] handle_lx handle_ly handle_ux handle_uy
add_region handle_queues [list [expr {$handle_lx - $reach}] $strip_ly [expr {$handle_ux + $reach}] \
  [expr {$strip_ly + $reach}]] {u_handle_return.g_queue* u_handle_return.handle_popped*}

lassign [port_span {reg_*}] register_lx register_ly register_ux register_uy
add_region register_port [list [$core xMin] [expr {max([$core yMin], $register_ly - $reach / 3)}] \
  [expr {[$core xMin] + $reach}] [expr {$register_uy + $reach / 3}]] {u_regs.reg_rdata* u_regs.reg_ack* u_regs.access_* u_regs.accepting*}
