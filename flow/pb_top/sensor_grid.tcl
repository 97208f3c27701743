# Sensor supply after the power grid: ground joins and the rest of the keep-out blockages

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvt_sensor"} {
    set sensor $inst
  }
}
set halo [ord::microns_to_dbu 5.0]
set sensor_box [$sensor getBBox]
set keepout_lx [expr {[$sensor_box xMin] - $halo}]
set keepout_ly [expr {[$sensor_box yMin] - $halo}]
set keepout_ux [expr {[$sensor_box xMax] + $halo}]
set keepout_uy [expr {[$sensor_box yMax] + $halo}]

proc boxes_on {name layer} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "sensor_grid: the design has no net $name, so the grid is not built yet"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# Ground joins
# Each VSS strap of the sensor's M8 mesh is extended west and east to the
# core strap on the same track, so the sensor's ground is one net in metal.
set straps [boxes_on VSS M8]
set join [odb::dbSWire_create [$block findNet VSS] ROUTED]
set m8 [$tech findLayer M8]
set joins 0
foreach strap $straps {
  lassign $strap lx ly ux uy
  if {$lx < $keepout_lx || $ux > $keepout_ux} {
    continue
  }
  set west ""
  set east ""
  foreach other $straps {
    lassign $other other_lx other_ly other_ux other_uy
    if {$other_ly != $ly || $other_uy != $uy} {
      continue
    }
    if {$other_ux < $lx && ($west eq "" || $other_ux > $west)} {
      set west $other_ux
    }
    if {$other_lx > $ux && ($east eq "" || $other_lx < $east)} {
      set east $other_lx
    }
  }
  if {$west ne ""} {
    odb::dbSBox_create $join $m8 $west $ly $lx $uy STRIPE
    incr joins
  }
  if {$east ne ""} {
    odb::dbSBox_create $join $m8 $ux $ly $east $uy STRIPE
    incr joins
  }
}
if {$joins == 0} {
  error "sensor_grid: no VSS strap of the sensor grid lines up with the core mesh"
}

# Keep-out blockages on M6 and M7
# Signal routing is closed in the gaps between the supply shapes, kept
# 0.072 um away from them, which is the spacing to a wide wire.
proc add_gaps {layer spans low high across_low across_high vertical} {
  set margin [ord::microns_to_dbu 0.072]
  set start $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_low span_high
    set stop [expr {$span_low - $margin}]
    if {$stop > $start} {
      if {$vertical} {
        odb::dbObstruction_create [ord::get_db_block] $layer $start $across_low $stop $across_high
      } else {
        odb::dbObstruction_create [ord::get_db_block] $layer $across_low $start $across_high $stop
      }
    }
    set start [expr {max($start, $span_high + $margin)}]
  }
  if {$high > $start} {
    if {$vertical} {
      odb::dbObstruction_create [ord::get_db_block] $layer $start $across_low $high $across_high
    } else {
      odb::dbObstruction_create [ord::get_db_block] $layer $across_low $start $across_high $high
    }
  }
}

set m7_spans {}
foreach net {VDD_SENSOR VSS} {
  foreach box [boxes_on $net M7] {
    lassign $box lx ly ux uy
    if {$ux > $keepout_lx && $lx < $keepout_ux && $uy > $keepout_ly && $ly < $keepout_uy} {
      lappend m7_spans [list $lx $ux]
    }
  }
}
add_gaps [$tech findLayer M7] $m7_spans $keepout_lx $keepout_ux $keepout_ly $keepout_uy 1

set origin_x [lindex [$sensor getLocation] 0]
set origin_y [lindex [$sensor getLocation] 1]
set m6_spans {}
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend m6_spans [list [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
}
add_gaps [$tech findLayer M6] $m6_spans [$sensor_box yMin] [$sensor_box yMax] \
  [$sensor_box xMin] [$sensor_box xMax] 0

puts "sensor_grid: $joins ground joins on M8, [llength $m7_spans] supply straps over the keep-out"

# Bump list for sign-off, from the finished mesh
source [file join [file dirname [info script]] bump_sources.tcl]
