#!/usr/bin/env tclsh
# Writes the sensor's LEF and its three Liberty views from one set of figures

set here [file dirname [file normalize [info script]]]

# Outline and pins
set width 24.0
set height 30.0
set pin_layer M5
set pin_width 0.024
set pin_length 0.240
set pin_pitch 0.960
# M5 tracks sit at 0.012 + 0.048k, so with the origin on a 0.048 um step every pin centre is on a track.
set clk_x 12.012
set supply_layer M6
set supply_width 0.544
set supply_rails {
  VSS        3.984
  VDD_SENSOR 8.016
  VSS        11.984
  VDD_SENSOR 16.016
  VSS        19.984
  VDD_SENSOR 24.016
  VSS        27.984
}
set blocked_layers {M1 M2 M3 M4 M5}

# Corners, in ps and fF
set corners {
  slow {suffix slow process 1 temperature 100 voltage 0.63 delay 3000 delay_slope 3.2 slew 10 slew_slope 7.1}
  typ  {suffix typ  process 1 temperature 25  voltage 0.70 delay 2000 delay_slope 2.0 slew 7  slew_slope 4.4}
  fast {suffix fast process 1 temperature 0   voltage 0.77 delay 1400 delay_slope 1.3 slew 5  slew_slope 3.0}
}
set clk_capacitance 1.0
set code_max_capacitance 40.0
set clk_max_transition 100
set clk_min_period 16000
set clk_min_pulse 7000

proc fmt {value} {
  format %.3f $value
}

proc pin_rect {x} {
  global pin_width pin_length
  set half [expr {$pin_width / 2.0}]
  return "[fmt [expr {$x - $half}]] 0.000 [fmt [expr {$x + $half}]] [fmt $pin_length]"
}

# Signal pins west to east: temp_code[0..9], clk, volt_code[0..9]
set signal_pins {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend signal_pins "temp_code\[$bit\]" OUTPUT [expr {$clk_x - $pin_pitch * (10 - $bit)}]
}
lappend signal_pins clk INPUT $clk_x
for {set bit 0} {$bit < 10} {incr bit} {
  lappend signal_pins "volt_code\[$bit\]" OUTPUT [expr {$clk_x + $pin_pitch * ($bit + 1)}]
}

# LEF
set lef [open [file join $here pvt_sensor.lef] w]
puts $lef "# Abstract of the thermal and supply sensor, written by generate.tcl in this folder"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO pvt_sensor"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN pvt_sensor 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;"
puts $lef "  SYMMETRY X Y ;"
foreach {name direction x} $signal_pins {
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  if {$name eq "clk"} {
    puts $lef "    USE CLOCK ;"
  } else {
    puts $lef "    USE SIGNAL ;"
  }
  puts $lef "    PORT"
  puts $lef "      LAYER $pin_layer ;"
  puts $lef "        RECT [pin_rect $x] ;"
  puts $lef "    END"
  puts $lef "  END $name"
}
foreach {name use} {VDD_SENSOR POWER VSS GROUND} {
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $supply_layer ;"
  foreach {rail y} $supply_rails {
    if {$rail ne $name} {
      continue
    }
    set half [expr {$supply_width / 2.0}]
    puts $lef "        RECT 0.000 [fmt [expr {$y - $half}]] [fmt $width] [fmt [expr {$y + $half}]] ;"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
# Obstructions
# On the pin layer the body is closed only above the pins and between
# them, so that a wire can reach a pin from the south on its own track.
# An obstruction counts as wide metal, which wants 0.072 um of space.
set pin_clearance 0.072
set band [expr {$pin_length + $pin_clearance}]
puts $lef "  OBS"
foreach layer $blocked_layers {
  puts $lef "    LAYER $layer ;"
  if {$layer ne $pin_layer} {
    puts $lef "      RECT 0.000 0.000 [fmt $width] [fmt $height] ;"
    continue
  }
  puts $lef "      RECT 0.000 [fmt $band] [fmt $width] [fmt $height] ;"
  set pin_xs {}
  foreach {name direction x} $signal_pins {
    lappend pin_xs $x
  }
  set gap_lx 0.0
  foreach x [lsort -real $pin_xs] {
    puts $lef "      RECT [fmt $gap_lx] 0.000 [fmt [expr {$x - $pin_width / 2.0 - $pin_clearance}]] [fmt $band] ;"
    set gap_lx [expr {$x + $pin_width / 2.0 + $pin_clearance}]
  }
  puts $lef "      RECT [fmt $gap_lx] 0.000 [fmt $width] [fmt $band] ;"
}
puts $lef "  END"
puts $lef "END pvt_sensor"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Liberty, one file a corner
proc table {base slope loads} {
  set row {}
  foreach load $loads {
    lappend row [fmt [expr {$base + $slope * $load}]]
  }
  set row [join $row ", "]
  return "\"$row\", \"$row\""
}

set loads {1.0 40.0}
set clk_slews {10.0 100.0}
foreach {corner figures} $corners {
  dict with figures {}
  set name pvt_sensor_$suffix
  set lib [open [file join $here $name.lib] w]
  puts $lib "/* Timing view of the thermal and supply sensor, $corner corner, written by generate.tcl in this folder */"
  puts $lib "/* The sheet gives the clock (50 MHz) and the code valid time (3 ns after the rising edge) only. The other figures are our choices: */"
  puts $lib "/* clk capacitance $clk_capacitance fF, about two flip-flop clock pins, because the sensor retimes its clock with a small input buffer */"
  puts $lib "/* clk max_transition $clk_max_transition ps, a loose bound for an analog block's clock buffer that a built tree meets easily */"
  puts $lib "/* clk min_period $clk_min_period ps (62.5 MHz), so the 50 MHz clock passes with margin and a clock that is far too fast is flagged */"
  puts $lib "/* clk min_pulse_width $clk_min_pulse ps high and low, a 35 to 65 percent duty cycle window at 50 MHz */"
  puts $lib "/* codes: clock to output $delay ps at no load. The sheet's 3 ns is taken at the slow corner, and typical and fast are scaled by the */"
  puts $lib "/* ratio of ASAP7 buffer delays (0.66 and 0.46), so the fast view also gives the earliest change for hold, which is the sheet's open hold figure */"
  puts $lib "/* codes: output drive of an ASAP7 BUFx2 ($delay_slope ps/fF delay, $slew_slope ps/fF slew), max_capacitance $code_max_capacitance fF, because the codes leave through plain output buffers */"
  puts $lib "library ($name) {"
  puts $lib "  delay_model : table_lookup;"
  puts $lib "  time_unit : \"1ps\";"
  puts $lib "  voltage_unit : \"1V\";"
  puts $lib "  current_unit : \"1mA\";"
  puts $lib "  pulling_resistance_unit : \"1kohm\";"
  puts $lib "  leakage_power_unit : \"1pW\";"
  puts $lib "  capacitive_load_unit (1, ff);"
  puts $lib "  nom_process : $process;"
  puts $lib "  nom_temperature : $temperature;"
  puts $lib "  nom_voltage : $voltage;"
  puts $lib "  voltage_map (VDD_SENSOR, $voltage);"
  puts $lib "  voltage_map (VSS, 0);"
  puts $lib "  operating_conditions (PVT_${corner}) {"
  puts $lib "    process : $process;"
  puts $lib "    temperature : $temperature;"
  puts $lib "    voltage : $voltage;"
  puts $lib "  }"
  puts $lib "  default_operating_conditions : PVT_${corner};"
  puts $lib "  input_threshold_pct_rise : 50;"
  puts $lib "  input_threshold_pct_fall : 50;"
  puts $lib "  output_threshold_pct_rise : 50;"
  puts $lib "  output_threshold_pct_fall : 50;"
  puts $lib "  slew_lower_threshold_pct_rise : 10;"
  puts $lib "  slew_upper_threshold_pct_rise : 90;"
  puts $lib "  slew_lower_threshold_pct_fall : 10;"
  puts $lib "  slew_upper_threshold_pct_fall : 90;"
  puts $lib "  slew_derate_from_library : 1;"
  puts $lib "  default_max_transition : 320;"
  puts $lib "  lu_table_template (code_delay_2x2) {"
  puts $lib "    variable_1 : input_net_transition;"
  puts $lib "    variable_2 : total_output_net_capacitance;"
  puts $lib "    index_1 (\"[join $clk_slews {, }]\");"
  puts $lib "    index_2 (\"[join $loads {, }]\");"
  puts $lib "  }"
  puts $lib "  type (code_bus) {"
  puts $lib "    base_type : array;"
  puts $lib "    data_type : bit;"
  puts $lib "    bit_width : 10;"
  puts $lib "    bit_from : 9;"
  puts $lib "    bit_to : 0;"
  puts $lib "    downto : true;"
  puts $lib "  }"
  puts $lib "  cell (pvt_sensor) {"
  puts $lib "    area : [fmt [expr {$width * $height}]];"
  puts $lib "    is_macro_cell : true;"
  puts $lib "    dont_touch : true;"
  puts $lib "    dont_use : true;"
  puts $lib "    interface_timing : true;"
  puts $lib "    pg_pin (VDD_SENSOR) {"
  puts $lib "      pg_type : primary_power;"
  puts $lib "      voltage_name : VDD_SENSOR;"
  puts $lib "    }"
  puts $lib "    pg_pin (VSS) {"
  puts $lib "      pg_type : primary_ground;"
  puts $lib "      voltage_name : VSS;"
  puts $lib "    }"
  puts $lib "    pin (clk) {"
  puts $lib "      direction : input;"
  puts $lib "      clock : true;"
  puts $lib "      related_power_pin : VDD_SENSOR;"
  puts $lib "      related_ground_pin : VSS;"
  puts $lib "      capacitance : [fmt $clk_capacitance];"
  puts $lib "      max_transition : $clk_max_transition;"
  puts $lib "      min_period : $clk_min_period;"
  puts $lib "      min_pulse_width_high : $clk_min_pulse;"
  puts $lib "      min_pulse_width_low : $clk_min_pulse;"
  puts $lib "    }"
  foreach bus {temp_code volt_code} {
    puts $lib "    bus ($bus) {"
    puts $lib "      bus_type : code_bus;"
    puts $lib "      direction : output;"
    puts $lib "      related_power_pin : VDD_SENSOR;"
    puts $lib "      related_ground_pin : VSS;"
    puts $lib "      max_capacitance : [fmt $code_max_capacitance];"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"clk\";"
    puts $lib "        timing_type : rising_edge;"
    puts $lib "        timing_sense : non_unate;"
    foreach {group base slope} [list cell_rise $delay $delay_slope cell_fall $delay $delay_slope \
                                    rise_transition $slew $slew_slope fall_transition $slew $slew_slope] {
      puts $lib "        $group (code_delay_2x2) {"
      puts $lib "          values ([table $base $slope $loads]);"
      puts $lib "        }"
    }
    puts $lib "      }"
    puts $lib "    }"
  }
  puts $lib "  }"
  puts $lib "}"
  close $lib
}
