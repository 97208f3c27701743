# Top pins in the order of PIN_GROUPS: neighbours on the south edge, register port and scan on the west, sensor clock on the north

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core_ly [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Ports of each edge in order, each bus with bit 0 first
set edges [dict create]
foreach group $::env(PIN_GROUPS) {
  lassign $group edge patterns
  foreach pattern $patterns {
    set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $names]} {
      error "pins: no port matches $pattern"
    }
    dict lappend edges $edge {*}$names
  }
}
if {[lsort [dict keys $edges]] ne {bottom left top}} {
  error "pins: the top has pins on the bottom, left and top edges only, not [dict keys $edges]"
}

# M4 and M5 tracks both lie at 0.012 + 0.048k.
set track 0.048
proc on_track {value} {
  expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}

# South edge, west to east
# The pitch is a whole number of tracks, and the row is centred on the die.
set corner 5.0
# clk gets four empty pitches either side, so no other pin runs next to
# the clock's entry.
proc clear_clock {names} {
  set spaced {}
  foreach name $names {
    if {$name eq "clk"} {
      lappend spaced {} {} {} {} clk {} {} {} {}
    } else {
      lappend spaced $name
    }
  }
  return $spaced
}
set south [clear_clock [dict get $edges bottom]]
set pitch [expr {$track * floor(($die_ux - 2 * $corner) / [llength $south] / $track)}]
set x [on_track [expr {($die_ux - $pitch * ([llength $south] - 1)) / 2.0}]]
foreach name $south {
  if {$name ne ""} {
    place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.240}
  }
  set x [expr {$x + $pitch}]
}

# West edge, south to north, beside the strip
set west [clear_clock [dict get $edges left]]
set lowest_bank [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  ord::dbu_to_microns [[$inst getBBox] yMin]
}]]
set pitch [expr {min(0.48, $track * floor(($lowest_bank - $core_ly - 2 * $corner) / [llength $west] / $track))}]
set y [on_track [expr {$core_ly + $corner}]]
foreach name $west {
  if {$name ne ""} {
    place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.240 0.024}
  }
  set y [expr {$y + $pitch}]
}

# North edge, in the strips of the sensor column beside the keep-out
# The keep-out reaches the core's north edge and is closed on M1 to M5, so
# the pins stand in the strips, taking turns west and east.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "pvt_sensor"} {
    set sensor_box [$inst getBBox]
  }
  if {[regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
    set west_bank [$inst getBBox]
  }
  if {[regexp {g_bank\\?\[4\\?\]} [$inst getName]]} {
    set east_bank [$inst getBBox]
  }
}
set halo 5.0
set strips [list \
  [on_track [expr {([ord::dbu_to_microns [$west_bank xMax]] + [ord::dbu_to_microns [$sensor_box xMin]] - $halo) / 2.0}]] \
  [on_track [expr {([ord::dbu_to_microns [$sensor_box xMax]] + $halo + [ord::dbu_to_microns [$east_bank xMin]]) / 2.0}]]]
set index 0
foreach name [dict get $edges top] {
  set x [expr {[lindex $strips [expr {$index % 2}]] + $pitch * ($index / 2)}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_uy - 0.12}]] -pin_size {0.024 0.240}
  incr index
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed [lmap bpin [$bterm getBPins] {$bpin getPlacementStatus}]
  if {"FIRM" ni $placed && "PLACED" ni $placed} {
    error "pins: [$bterm getName] has no place on the die edge"
  }
}
