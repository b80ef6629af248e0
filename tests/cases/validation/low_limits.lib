/* Small made-up library. isonzo_test_ram/DOUT gives its max_capacitance in farads in a pF library,
   isonzo_test_buf/A allows a slew below its own tables, and isonzo_test_inv is sound. */
library (isonzo_low_limits) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  voltage_unit : "1V";
  default_max_transition : 1.0;
  default_max_capacitance : 0.3;
  default_max_fanout : 8;

  lu_table_template (delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.2, 1.0");
    index_2 ("0.0008, 0.01, 0.064");
  }
  lu_table_template (load_3) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0008, 0.01, 0.064");
  }
  lu_table_template (setup_3x3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.008, 0.1, 0.6");
    index_2 ("0.008, 0.1, 0.6");
  }
  type (bus_1_0) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (isonzo_test_ram) {
    area : 1000.0;
    memory () {
      type : ram;
      address_width : 1;
      word_width : 2;
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.004;
      max_transition : 0.6;
    }
    pin (ADDR) {
      direction : input;
      capacitance : 0.003;
      max_transition : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (setup_3x3) {
          values ("0.1, 0.12, 0.2", \
                  "0.11, 0.13, 0.21", \
                  "0.15, 0.17, 0.25");
        }
        fall_constraint (setup_3x3) {
          values ("0.1, 0.12, 0.2", \
                  "0.11, 0.13, 0.21", \
                  "0.15, 0.17, 0.25");
        }
      }
    }
    bus (DOUT) {
      bus_type : bus_1_0;
      direction : output;
      capacitance : 0;
      max_capacitance : "6.4e-14";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_3x3) {
          values ("2.0, 2.02, 2.1", "2.05, 2.07, 2.15", "2.2, 2.22, 2.3");
        }
        cell_fall (delay_3x3) {
          values ("1.9, 1.92, 2.0", "1.95, 1.97, 2.05", "2.1, 2.12, 2.2");
        }
        rise_transition (load_3) {
          values ("0.05, 0.08, 0.23");
        }
        fall_transition (load_3) {
          values ("0.04, 0.07, 0.18");
        }
      }
    }
  }

  cell (isonzo_test_buf) {
    area : 7.2576;
    pin (A) {
      direction : input;
      capacitance : 0.002;
      max_transition : 0.005;
    }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_3x3) {
          values ("0.07, 0.11, 0.35", "0.15, 0.19, 0.43", "0.45, 0.49, 0.73");
        }
        cell_fall (delay_3x3) {
          values ("0.08, 0.11, 0.3", "0.16, 0.19, 0.38", "0.4, 0.43, 0.62");
        }
        rise_transition (delay_3x3) {
          values ("0.02, 0.07, 0.33", "0.05, 0.08, 0.33", "0.1, 0.12, 0.34");
        }
        fall_transition (delay_3x3) {
          values ("0.02, 0.06, 0.27", "0.05, 0.07, 0.27", "0.1, 0.11, 0.28");
        }
      }
    }
  }

  cell (isonzo_test_inv) {
    area : 5.4432;
    pin (A) {
      direction : input;
      capacitance : 0.0028;
      max_transition : 1.0;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_3x3) {
          values ("0.05, 0.09, 0.33", "0.12, 0.16, 0.4", "0.4, 0.44, 0.68");
        }
        cell_fall (delay_3x3) {
          values ("0.04, 0.08, 0.28", "0.1, 0.14, 0.34", "0.35, 0.39, 0.59");
        }
        rise_transition (delay_3x3) {
          values ("0.03, 0.08, 0.34", "0.06, 0.09, 0.34", "0.12, 0.13, 0.35");
        }
        fall_transition (delay_3x3) {
          values ("0.03, 0.07, 0.28", "0.06, 0.08, 0.28", "0.12, 0.12, 0.29");
        }
      }
    }
  }
}
