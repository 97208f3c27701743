# Bump sites of the top as supply sources for sign-off, from the mesh of a loaded design

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# Strap centres and extents of one net on one layer, in um
proc straps {name layer} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "bump_sources: the design has no net $name, so the grid is not built yet"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set lx [ord::dbu_to_microns [$box xMin]]
      set ly [ord::dbu_to_microns [$box yMin]]
      set ux [ord::dbu_to_microns [$box xMax]]
      set uy [ord::dbu_to_microns [$box yMax]]
      lappend found [list $lx $ly $ux $uy]
    }
  }
  return $found
}

# Sensor bumps
# Two dedicated bumps sit on the sensor's own mesh, at the crossings of its
# westmost M9 strap with its northmost M8 strap and of its eastmost M9
# strap with its southmost M8 strap, about 29 um apart.
set sensor_m9 [straps VDD_SENSOR M9]
set sensor_m8 [straps VDD_SENSOR M8]
if {![llength $sensor_m9] || ![llength $sensor_m8]} {
  error "bump_sources: VDD_SENSOR has no M8 or M9 straps"
}
set columns [lsort -real [lmap strap $sensor_m9 {expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0}}]]
set rows [lsort -real [lmap strap $sensor_m8 {expr {([lindex $strap 1] + [lindex $strap 3]) / 2.0}}]]
set sensor_sites [list \
  [list [lindex $columns 0] [lindex $rows end]] \
  [list [lindex $columns end] [lindex $rows 0]]]

# Core bumps
# VDD bumps stand on a 40 um lattice through the first sensor bump and VSS
# bumps in the middle of each lattice square, so every rail's bumps are
# 40 um apart and unlike neighbours 28 um apart. Sites that would crowd the
# sensor bumps are left out.
set pitch 40.0
set pad 16.0
set spacing 28.0
lassign [lindex $sensor_sites 0] anchor_x anchor_y
set sites [dict create VDD_SENSOR $sensor_sites VDD {} VSS {}]
foreach {net shift} {VDD 0.0 VSS 20.0} {
  set first_x [expr {fmod($anchor_x + $shift, $pitch)}]
  set first_y [expr {fmod($anchor_y + $shift, $pitch)}]
  for {set x $first_x} {$x + $pad / 2 <= $die_ux} {set x [expr {$x + $pitch}]} {
    if {$x - $pad / 2 < 0} {
      continue
    }
    for {set y $first_y} {$y + $pad / 2 <= $die_uy} {set y [expr {$y + $pitch}]} {
      if {$y - $pad / 2 < 0} {
        continue
      }
      set crowded 0
      foreach site $sensor_sites {
        lassign $site sensor_x sensor_y
        if {hypot($x - $sensor_x, $y - $sensor_y) < $spacing} {
          set crowded 1
        }
      }
      if {!$crowded} {
        dict lappend sites $net [list $x $y]
      }
    }
  }
}

# Feed points
# A bump feeds every M9 strap of its net under its 16 um pad, at five
# points 3 um apart along each strap.
set counts {}
set table "\[power\]\n"
foreach net {VDD VSS VDD_SENSOR} {
  set m9 [straps $net M9]
  set points {}
  set bumps 0
  foreach site [dict get $sites $net] {
    lassign $site x y
    set fed 0
    foreach strap $m9 {
      lassign $strap lx ly ux uy
      set centre [expr {($lx + $ux) / 2.0}]
      if {abs($centre - $x) > $pad / 2} {
        continue
      }
      foreach step {-6.0 -3.0 0.0 3.0 6.0} {
        set point_y [expr {$y + $step}]
        if {$point_y >= $ly && $point_y <= $uy} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          set fed 1
        }
      }
    }
    incr bumps $fed
  }
  if {!$bumps} {
    error "bump_sources: no bump of $net lands on its M9 straps"
  }
  append table "sources.$net = \[\n  [join $points ",\n  "],\n\]\n"
  lappend counts "$net $bumps bumps [llength $points] points"
}

# The table goes to BUMP_SOURCES, or else beside the flow's results.
if {[info exists ::env(BUMP_SOURCES)]} {
  set path $::env(BUMP_SOURCES)
} else {
  set path [file join $::env(RESULTS_DIR) bump_sources.toml]
}
set out [open $path w]
puts $out "# Bump sites of pb_top as supply sources, written by flow/pb_top/bump_sources.tcl"
puts -nonewline $out $table
close $out
puts "bump_sources: [join $counts {, }] in $path"
