/* Written from the sensor sheet in the Tsavorite-FCS requirements, section Hard IP. */
library (thermal_sensor_slow) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pf);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 0.320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_leakage_power_density : 0.0;
  slew_derate_from_library : 1.000;
  slew_lower_threshold_pct_fall : 20.000;
  slew_upper_threshold_pct_fall : 80.000;
  slew_lower_threshold_pct_rise : 20.000;
  slew_upper_threshold_pct_rise : 80.000;
  input_threshold_pct_fall : 50.000;
  input_threshold_pct_rise : 50.000;
  output_threshold_pct_fall : 50.000;
  output_threshold_pct_rise : 50.000;

  lu_table_template (thermal_sensor_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1000, 1001");
    index_2 ("1000, 1001");
  }
  lu_table_template (thermal_sensor_slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1000, 1001");
  }
  lu_table_template (thermal_sensor_constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("1000, 1001");
    index_2 ("1000, 1001");
  }
  power_lut_template (thermal_sensor_energy_template) {
    variable_1 : input_transition_time;
    index_1 ("1000, 1001");
  }
  type (thermal_sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 399.200;
    interface_timing : true;
    cell_leakage_power : 100.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.004;
      internal_power () {
        rise_power (thermal_sensor_energy_template) {
          index_1 ("0.010, 0.320");
          values ("6.554, 6.554");
        }
        fall_power (thermal_sensor_energy_template) {
          index_1 ("0.010, 0.320");
          values ("0.000, 0.000");
        }
      }
    }
    pin (enable) {
      direction : input;
      capacitance : 0.002;
      timing() {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.600, 0.600", \
                  "0.600, 0.600");
        }
        fall_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.600, 0.600", \
                  "0.600, 0.600");
        }
      }
      timing() {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.200, 0.200", \
                  "0.200, 0.200");
        }
        fall_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.200, 0.200", \
                  "0.200, 0.200");
        }
      }
    }
    pin (select) {
      direction : input;
      capacitance : 0.002;
      timing() {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.600, 0.600", \
                  "0.600, 0.600");
        }
        fall_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.600, 0.600", \
                  "0.600, 0.600");
        }
      }
      timing() {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.200, 0.200", \
                  "0.200, 0.200");
        }
        fall_constraint(thermal_sensor_constraint_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.200, 0.200", \
                  "0.200, 0.200");
        }
      }
    }
    bus (code) {
      bus_type : thermal_sensor_code;
      direction : output;
      max_capacitance : 0.050;
      timing() {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(thermal_sensor_delay_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.500, 1.500", \
                  "1.500, 1.500");
        }
        cell_fall(thermal_sensor_delay_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.500, 1.500", \
                  "1.500, 1.500");
        }
        rise_transition(thermal_sensor_slew_template) {
          index_1 ("0.001, 0.050");
          values ("0.020, 0.200");
        }
        fall_transition(thermal_sensor_slew_template) {
          index_1 ("0.001, 0.050");
          values ("0.020, 0.200");
        }
      }
    }
    pin (valid) {
      direction : output;
      max_capacitance : 0.050;
      timing() {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(thermal_sensor_delay_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.500, 1.500", \
                  "1.500, 1.500");
        }
        cell_fall(thermal_sensor_delay_template) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("1.500, 1.500", \
                  "1.500, 1.500");
        }
        rise_transition(thermal_sensor_slew_template) {
          index_1 ("0.001, 0.050");
          values ("0.020, 0.200");
        }
        fall_transition(thermal_sensor_slew_template) {
          index_1 ("0.001, 0.050");
          values ("0.020, 0.200");
        }
      }
    }
  }
}
