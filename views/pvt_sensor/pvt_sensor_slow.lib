/* Timing view of the thermal and supply sensor, slow corner, written by generate.tcl in this folder */
/* The sheet gives the clock (50 MHz) and the code valid time (3 ns after the rising edge) only. The other figures are our choices: */
/* clk capacitance 1.0 fF, about two flip-flop clock pins, because the sensor retimes its clock with a small input buffer */
/* clk max_transition 100 ps, a loose bound for an analog block's clock buffer that a built tree meets easily */
/* clk min_period 16000 ps (62.5 MHz), so the 50 MHz clock passes with margin and a clock that is far too fast is flagged */
/* clk min_pulse_width 7000 ps high and low, a 35 to 65 percent duty cycle window at 50 MHz */
/* codes: clock to output 3000 ps at no load. The sheet's 3 ns is taken at the slow corner, and typical and fast are scaled by the */
/* ratio of ASAP7 buffer delays (0.66 and 0.46), so the fast view also gives the earliest change for hold, which is the sheet's open hold figure */
/* codes: output drive of an ASAP7 BUFx2 (3.2 ps/fF delay, 7.1 ps/fF slew), max_capacitance 40.0 fF, because the codes leave through plain output buffers */
library (pvt_sensor_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_SENSOR, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_slow) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_slow;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  lu_table_template (code_delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10.0, 100.0");
    index_2 ("1.0, 40.0");
  }
  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (pvt_sensor) {
    area : 720.000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD_SENSOR) {
      pg_type : primary_power;
      voltage_name : VDD_SENSOR;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      capacitance : 1.000;
      max_transition : 100;
      min_period : 16000;
      min_pulse_width_high : 7000;
      min_pulse_width_low : 7000;
    }
    bus (temp_code) {
      bus_type : code_bus;
      direction : output;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      max_capacitance : 40.000;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (code_delay_2x2) {
          values ("3003.200, 3128.000", "3003.200, 3128.000");
        }
        cell_fall (code_delay_2x2) {
          values ("3003.200, 3128.000", "3003.200, 3128.000");
        }
        rise_transition (code_delay_2x2) {
          values ("17.100, 294.000", "17.100, 294.000");
        }
        fall_transition (code_delay_2x2) {
          values ("17.100, 294.000", "17.100, 294.000");
        }
      }
    }
    bus (volt_code) {
      bus_type : code_bus;
      direction : output;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      max_capacitance : 40.000;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (code_delay_2x2) {
          values ("3003.200, 3128.000", "3003.200, 3128.000");
        }
        cell_fall (code_delay_2x2) {
          values ("3003.200, 3128.000", "3003.200, 3128.000");
        }
        rise_transition (code_delay_2x2) {
          values ("17.100, 294.000", "17.100, 294.000");
        }
        fall_transition (code_delay_2x2) {
          values ("17.100, 294.000", "17.100, 294.000");
        }
      }
    }
  }
}
