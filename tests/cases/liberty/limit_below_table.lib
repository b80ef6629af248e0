/* A macro whose DOUT_BAD limit (6.4e-14 pF) lies below the first load index of its own table, as the kit's
   platform SRAM views write A_DOUT. DOUT_OK and the buffer are within their tables. */
library (isonzo_limit_cases) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pf);
  default_max_transition : 2.5;
  default_max_capacitance : 0.3;
  default_max_fanout : 8;
  default_input_pin_cap : 0.006;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  lu_table_template (macro_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.008, 0.5952");
    index_2 ("0.0008, 0.0100, 0.0640");
  }
  lu_table_template (cell_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.0186, 2.5074");
    index_2 ("0.001, 0.039, 0.3");
  }
  cell (isonzo_macro) {
    area : 1000.0;
    dont_use : true;
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 0.5952;
    }
    pin (ADDR) {
      direction : input;
      capacitance : 0.006;
      max_transition : 0.5952;
    }
    pin (DOUT_BAD) {
      direction : output;
      max_capacitance : 6.4e-14;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("4.90, 4.95, 5.15", "4.95, 5.00, 5.20");
        }
        cell_fall (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("4.90, 4.95, 5.15", "4.95, 5.00, 5.20");
        }
        rise_transition (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("0.02, 0.08, 0.40", "0.02, 0.08, 0.40");
        }
        fall_transition (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("0.02, 0.08, 0.40", "0.02, 0.08, 0.40");
        }
      }
    }
    pin (DOUT_OK) {
      direction : output;
      max_capacitance : 0.064;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("4.90, 4.95, 5.15", "4.95, 5.00, 5.20");
        }
        cell_fall (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("4.90, 4.95, 5.15", "4.95, 5.00, 5.20");
        }
        rise_transition (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("0.02, 0.08, 0.40", "0.02, 0.08, 0.40");
        }
        fall_transition (macro_2x3) {
          index_1 ("0.008, 0.5952");
          index_2 ("0.0008, 0.0100, 0.0640");
          values ("0.02, 0.08, 0.40", "0.02, 0.08, 0.40");
        }
      }
    }
  }
  cell (isonzo_buf) {
    area : 7.2576;
    pin (A) {
      direction : input;
      capacitance : 0.0021;
      max_transition : 2.5074;
    }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (cell_2x3) {
          index_1 ("0.0186, 2.5074");
          index_2 ("0.001, 0.039, 0.3");
          values ("0.074, 0.245, 1.379", "0.439, 0.659, 1.784");
        }
        cell_fall (cell_2x3) {
          index_1 ("0.0186, 2.5074");
          index_2 ("0.001, 0.039, 0.3");
          values ("0.078, 0.226, 1.191", "0.399, 0.599, 1.552");
        }
        rise_transition (cell_2x3) {
          index_1 ("0.0186, 2.5074");
          index_2 ("0.001, 0.039, 0.3");
          values ("0.023, 0.257, 1.882", "0.097, 0.279, 1.885");
        }
        fall_transition (cell_2x3) {
          index_1 ("0.0186, 2.5074");
          index_2 ("0.001, 0.039, 0.3");
          values ("0.023, 0.208, 1.504", "0.095, 0.238, 1.511");
        }
      }
    }
  }
}
