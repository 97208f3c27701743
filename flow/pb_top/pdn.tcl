# Top power grid: rails and straps up to M7, bump mesh on M8 and M9, sensor supply

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvt_sensor"} {
    set sensor $inst
  }
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# Standard cell rails and straps
# M8 and M9 carry VDD and VSS straps 4 um apart, so that each 16 um bump
# pad covers straps of its own net wherever it stands.
set mesh_pitch 8.0
set mesh_offset 1.0

# The strip's top rows draw their current down the thin M5 straps to the
# nearest M6 pair, and the pair that would run under the bank row's south
# edge falls in the banks' halo. The M6 straps are therefore laid so that
# one pair runs just below that halo (0.5 um clear of it). Placed on the
# plain 10.8 um lattice, the top rows were 9 um from M6, and the strip's
# drop reached 1.66% there with the top share at 1.5%.
set core [$block getCoreArea]
set bank_row_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pb_bank"} {
    set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    if {$bank_row_y eq "" || $y < $bank_row_y} {
      set bank_row_y $y
    }
  }
}
set bank_halo 2.0
set m6_pair [expr {0.288 + 0.096 + 0.288}]
set m6_offset [expr {fmod($bank_row_y - $bank_halo - 0.5 - $m6_pair - [ord::dbu_to_microns [$core yMin]], 10.8)}]
set m6_offset [expr {round($m6_offset * 1000) / 1000.0}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
# M5 pairs stand 5.4 um apart, half the pitch of the straps above. The
# port and hold buffers in the strip's south rows drew 1.72% of drop at
# 1.2 GHz with 10.8 um, most of it along the rails to the next pair, and
# signals take only about 15% of the strip's M5 tracks.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}

# Via rows above M6 are spread to the cut spacing that the rule deck wants.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks, whose own grid ends in M6 straps
# Over the banks the M7 straps are four times as dense as the core's, so
# that a bank's current runs at most 1.35 um along its M6 straps to a via.
# With the core's pitch the bank straps took about half of the top's drop
# (1.505% at bank 0), and at twice the density the bank pins still read
# 8.6 mV at 1.0 GHz, too much for the 1.2 GHz grade's fifth more power. A
# macro grid replaces the core's M7 over its bank, and the banks stand on
# other phases of the pitch, so each bank has a grid of its own, in line
# with the core's straps.
set m7_pitch 2.7
set m7_offset 1.0
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pb_bank"} {
    continue
  }
  set grid bank_[incr banks]
  set bank_box [$inst getBBox]
  set bank_offset [expr {fmod([ord::dbu_to_microns [$core xMin]] + $m7_offset \
    - [ord::dbu_to_microns [$bank_box xMin]] + 1000 * $m7_pitch, $m7_pitch)}]
  regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid -macro -instances [list "^$pattern\$"] -voltage_domains CORE \
    -halo [lrepeat 4 $bank_halo]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch \
    -offset [format %.3f $bank_offset] -nets {VDD VSS}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}

# Sensor
# VDD_SENSOR takes the places of VDD in the mesh over the keep-out, and the
# sensor's VSS straps line up with those of the core, so that the join
# after the grid is a straight extension.
set sensor_box [$sensor getBBox]
set sensor_x_offset [expr {fmod([ord::dbu_to_microns [$core xMin]] + $mesh_offset \
  - [ord::dbu_to_microns [$sensor_box xMin]] + 1000 * $mesh_pitch, $mesh_pitch)}]
set sensor_y_offset [expr {fmod([ord::dbu_to_microns [$core yMin]] + $mesh_offset \
  - [ord::dbu_to_microns [$sensor_box yMin]] + 1000 * $mesh_pitch, $mesh_pitch)}]
define_pdn_grid -name sensor -macro -cells pvt_sensor -voltage_domains CORE -grid_over_boundary \
  -halo {5 5 5 5}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0 \
  -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 2.4 -pitch $mesh_pitch -offset $sensor_y_offset \
  -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 2.4 -pitch $mesh_pitch -offset $sensor_x_offset \
  -nets {VDD_SENSOR VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
