/* Droop monitor, slow_1p08V_125C */

library (droop_monitor_slow_1p08V_125C) {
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
  nom_temperature : 125;
  nom_voltage : 1.08;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0);
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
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
    cell_leakage_power : 2400000.0;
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
          values ("0.00090, 0.00091, 0.00093, 0.00097");
        }
        fall_power (droop_power) {
          values ("0.00072, 0.00073, 0.00074, 0.00077");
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
            "0.3032, 0.2924, 0.2684, 0.2144", \
            "0.3428, 0.3320, 0.3080, 0.2540", \
            "0.4308, 0.4200, 0.3960, 0.3420", \
            "0.6288, 0.6180, 0.5940, 0.5400" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.3232, 0.3124, 0.2884, 0.2344", \
            "0.3628, 0.3520, 0.3280, 0.2740", \
            "0.4508, 0.4400, 0.4160, 0.3620", \
            "0.6488, 0.6380, 0.6140, 0.5600" \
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
            "0.0904, 0.1030, 0.1310, 0.1940", \
            "0.0814, 0.0940, 0.1220, 0.1850", \
            "0.0614, 0.0740, 0.1020, 0.1650", \
            "0.0164, 0.0290, 0.0570, 0.1200" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.1104, 0.1230, 0.1510, 0.2140", \
            "0.1014, 0.1140, 0.1420, 0.2050", \
            "0.0814, 0.0940, 0.1220, 0.1850", \
            "0.0364, 0.0490, 0.0770, 0.1400" \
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
            "0.3232, 0.3124, 0.2884, 0.2344", \
            "0.3628, 0.3520, 0.3280, 0.2740", \
            "0.4508, 0.4400, 0.4160, 0.3620", \
            "0.6488, 0.6380, 0.6140, 0.5600" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.3432, 0.3324, 0.3084, 0.2544", \
            "0.3828, 0.3720, 0.3480, 0.2940", \
            "0.4708, 0.4600, 0.4360, 0.3820", \
            "0.6688, 0.6580, 0.6340, 0.5800" \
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
            "0.1004, 0.1130, 0.1410, 0.2040", \
            "0.0914, 0.1040, 0.1320, 0.1950", \
            "0.0714, 0.0840, 0.1120, 0.1750", \
            "0.0264, 0.0390, 0.0670, 0.1300" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.1204, 0.1330, 0.1610, 0.2240", \
            "0.1114, 0.1240, 0.1520, 0.2150", \
            "0.0914, 0.1040, 0.1320, 0.1950", \
            "0.0464, 0.0590, 0.0870, 0.1500" \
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
            "0.5657, 0.6026, 0.7666, 1.1766, 1.7916", \
            "0.5801, 0.6170, 0.7810, 1.1910, 1.8060", \
            "0.6121, 0.6490, 0.8130, 1.2230, 1.8380", \
            "0.6841, 0.7210, 0.8850, 1.2950, 1.9100" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.5348, 0.5654, 0.7014, 1.0414, 1.5514", \
            "0.5474, 0.5780, 0.7140, 1.0540, 1.5640", \
            "0.5754, 0.6060, 0.7420, 1.0820, 1.5920", \
            "0.6384, 0.6690, 0.8050, 1.1450, 1.6550" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980" \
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
            "0.3960, 0.4218, 0.5366, 0.8236, 1.2541", \
            "0.4061, 0.4319, 0.5467, 0.8337, 1.2642", \
            "0.4285, 0.4543, 0.5691, 0.8561, 1.2866", \
            "0.4789, 0.5047, 0.6195, 0.9065, 1.3370" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.3744, 0.3958, 0.4910, 0.7290, 1.0860", \
            "0.3832, 0.4046, 0.4998, 0.7378, 1.0948", \
            "0.4028, 0.4242, 0.5194, 0.7574, 1.1144", \
            "0.4469, 0.4683, 0.5635, 0.8015, 1.1585" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980" \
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
            "0.5257, 0.5626, 0.7266, 1.1366, 1.7516", \
            "0.5401, 0.5770, 0.7410, 1.1510, 1.7660", \
            "0.5721, 0.6090, 0.7730, 1.1830, 1.7980", \
            "0.6441, 0.6810, 0.8450, 1.2550, 1.8700" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.4948, 0.5254, 0.6614, 1.0014, 1.5114", \
            "0.5074, 0.5380, 0.6740, 1.0140, 1.5240", \
            "0.5354, 0.5660, 0.7020, 1.0420, 1.5520", \
            "0.5984, 0.6290, 0.7650, 1.1050, 1.6150" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250", \
            "0.0526, 0.1210, 0.4250, 1.1850, 2.3250" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980", \
            "0.0442, 0.1000, 0.3480, 0.9680, 1.8980" \
          );
        }
      }
    }
  }
}
