/* Droop monitor, typ_1p20V_25C */

library (droop_monitor_typ_1p20V_25C) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  default_fanout_load : 1;
  default_inout_pin_cap : 0.006;
  default_input_pin_cap : 0.006;
  default_output_pin_cap : 0;
  default_max_transition : 1.5;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.20;
  voltage_map (VDD, 1.20);
  voltage_map (VSS, 0);
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.20;
  }
  default_operating_conditions : typ_1p20V_25C;
  lu_table_template (droop_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("0.02, 0.2, 0.6, 1.5");
    index_2 ("0.02, 0.2, 0.6, 1.5");
  }
  lu_table_template (droop_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.2, 0.6, 1.5");
    index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
  }
  power_lut_template (droop_power) {
    variable_1 : input_transition_time;
    index_1 ("0.02, 0.2, 0.6, 1.5");
  }
  type (count_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (droop_monitor) {
    area : 40000;
    interface_timing : true;
    cell_leakage_power : 310000.0;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0042;
      max_transition : 1.5;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      internal_power () {
        rise_power (droop_power) {
          values ("0.00110, 0.00111, 0.00113, 0.00118");
        }
        fall_power (droop_power) {
          values ("0.00088, 0.00089, 0.00091, 0.00095");
        }
      }
    }
    pin (enable) {
      direction : input;
      capacitance : 0.0021;
      max_transition : 1.5;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.1880, 0.1813, 0.1664, 0.1329", \
            "0.2125, 0.2058, 0.1910, 0.1575", \
            "0.2671, 0.2604, 0.2455, 0.2120", \
            "0.3899, 0.3832, 0.3683, 0.3348" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.2004, 0.1937, 0.1788, 0.1453", \
            "0.2249, 0.2182, 0.2034, 0.1699", \
            "0.2795, 0.2728, 0.2579, 0.2244", \
            "0.4023, 0.3956, 0.3807, 0.3472" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.0560, 0.0639, 0.0812, 0.1203", \
            "0.0505, 0.0583, 0.0756, 0.1147", \
            "0.0381, 0.0459, 0.0632, 0.1023", \
            "0.0102, 0.0180, 0.0353, 0.0744" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.0684, 0.0763, 0.0936, 0.1327", \
            "0.0629, 0.0707, 0.0880, 0.1271", \
            "0.0505, 0.0583, 0.0756, 0.1147", \
            "0.0226, 0.0304, 0.0477, 0.0868" \
          );
        }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.0021;
      max_transition : 1.5;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.2004, 0.1937, 0.1788, 0.1453", \
            "0.2249, 0.2182, 0.2034, 0.1699", \
            "0.2795, 0.2728, 0.2579, 0.2244", \
            "0.4023, 0.3956, 0.3807, 0.3472" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.2128, 0.2061, 0.1912, 0.1577", \
            "0.2373, 0.2306, 0.2158, 0.1823", \
            "0.2919, 0.2852, 0.2703, 0.2368", \
            "0.4147, 0.4080, 0.3931, 0.3596" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.0622, 0.0701, 0.0874, 0.1265", \
            "0.0567, 0.0645, 0.0818, 0.1209", \
            "0.0443, 0.0521, 0.0694, 0.1085", \
            "0.0164, 0.0242, 0.0415, 0.0806" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.0746, 0.0825, 0.0998, 0.1389", \
            "0.0691, 0.0769, 0.0942, 0.1333", \
            "0.0567, 0.0645, 0.0818, 0.1209", \
            "0.0288, 0.0366, 0.0539, 0.0930" \
          );
        }
      }
    }
    bus (count) {
      bus_type : count_bus;
      direction : output;
      max_capacitance : 0.3;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.3507, 0.3736, 0.4753, 0.7295, 1.1108", \
            "0.3597, 0.3825, 0.4842, 0.7384, 1.1197", \
            "0.3795, 0.4024, 0.5041, 0.7583, 1.1396", \
            "0.4241, 0.4470, 0.5487, 0.8029, 1.1842" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.3316, 0.3505, 0.4349, 0.6457, 0.9619", \
            "0.3394, 0.3584, 0.4427, 0.6535, 0.9697", \
            "0.3567, 0.3757, 0.4600, 0.6708, 0.9870", \
            "0.3958, 0.4148, 0.4991, 0.7099, 1.0261" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768" \
          );
        }
      }
      /* count reads 0 while enable is low: an estimate, 0.7 times the clock
         to count delay, for the output gate alone */
      timing () {
        related_pin : "enable";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.2455, 0.2615, 0.3327, 0.5107, 0.7776", \
            "0.2518, 0.2677, 0.3389, 0.5169, 0.7838", \
            "0.2656, 0.2817, 0.3529, 0.5308, 0.7977", \
            "0.2969, 0.3129, 0.3841, 0.5620, 0.8289" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.2321, 0.2453, 0.3044, 0.4520, 0.6733", \
            "0.2376, 0.2509, 0.3099, 0.4574, 0.6788", \
            "0.2497, 0.2630, 0.3220, 0.4696, 0.6909", \
            "0.2771, 0.2904, 0.3494, 0.4969, 0.7183" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768" \
          );
        }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 0.3;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.3259, 0.3488, 0.4505, 0.7047, 1.0860", \
            "0.3349, 0.3577, 0.4594, 0.7136, 1.0949", \
            "0.3547, 0.3776, 0.4793, 0.7335, 1.1148", \
            "0.3993, 0.4222, 0.5239, 0.7781, 1.1594" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.3068, 0.3257, 0.4101, 0.6209, 0.9371", \
            "0.3146, 0.3336, 0.4179, 0.6287, 0.9449", \
            "0.3319, 0.3509, 0.4352, 0.6460, 0.9622", \
            "0.3710, 0.3900, 0.4743, 0.6851, 1.0013" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415", \
            "0.0326, 0.0750, 0.2635, 0.7347, 1.4415" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768", \
            "0.0274, 0.0620, 0.2158, 0.6002, 1.1768" \
          );
        }
      }
    }
  }
}
