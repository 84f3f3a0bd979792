/* Droop monitor, fast_1p32V_m40C */

library (droop_monitor_fast_1p32V_m40C) {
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
  nom_temperature : -40;
  nom_voltage : 1.32;
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0);
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;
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
    cell_leakage_power : 60000.0;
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
          values ("0.00130, 0.00131, 0.00134, 0.00140");
        }
        fall_power (droop_power) {
          values ("0.00104, 0.00105, 0.00107, 0.00112");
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
            "0.1304, 0.1257, 0.1154, 0.0922", \
            "0.1474, 0.1428, 0.1324, 0.1092", \
            "0.1852, 0.1806, 0.1703, 0.1471", \
            "0.2704, 0.2657, 0.2554, 0.2322" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.1390, 0.1343, 0.1240, 0.1008", \
            "0.1560, 0.1514, 0.1410, 0.1178", \
            "0.1938, 0.1892, 0.1789, 0.1557", \
            "0.2790, 0.2743, 0.2640, 0.2408" \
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
            "0.0389, 0.0443, 0.0563, 0.0834", \
            "0.0350, 0.0404, 0.0525, 0.0795", \
            "0.0264, 0.0318, 0.0439, 0.0709", \
            "0.0071, 0.0125, 0.0245, 0.0516" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.0475, 0.0529, 0.0649, 0.0920", \
            "0.0436, 0.0490, 0.0611, 0.0881", \
            "0.0350, 0.0404, 0.0525, 0.0795", \
            "0.0157, 0.0211, 0.0331, 0.0602" \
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
            "0.1390, 0.1343, 0.1240, 0.1008", \
            "0.1560, 0.1514, 0.1410, 0.1178", \
            "0.1938, 0.1892, 0.1789, 0.1557", \
            "0.2790, 0.2743, 0.2640, 0.2408" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.1476, 0.1429, 0.1326, 0.1094", \
            "0.1646, 0.1600, 0.1496, 0.1264", \
            "0.2024, 0.1978, 0.1875, 0.1643", \
            "0.2876, 0.2829, 0.2726, 0.2494" \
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
            "0.0432, 0.0486, 0.0606, 0.0877", \
            "0.0393, 0.0447, 0.0568, 0.0839", \
            "0.0307, 0.0361, 0.0482, 0.0752", \
            "0.0114, 0.0168, 0.0288, 0.0559" \
          );
        }
        fall_constraint (droop_constraint) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.02, 0.2, 0.6, 1.5");
          values ( \
            "0.0518, 0.0572, 0.0692, 0.0963", \
            "0.0479, 0.0533, 0.0654, 0.0925", \
            "0.0393, 0.0447, 0.0568, 0.0838", \
            "0.0200, 0.0254, 0.0374, 0.0645" \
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
            "0.2433, 0.2591, 0.3296, 0.5059, 0.7704", \
            "0.2494, 0.2653, 0.3358, 0.5121, 0.7766", \
            "0.2632, 0.2791, 0.3496, 0.5259, 0.7903", \
            "0.2942, 0.3100, 0.3805, 0.5568, 0.8213" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.2300, 0.2431, 0.3016, 0.4478, 0.6671", \
            "0.2354, 0.2485, 0.3070, 0.4532, 0.6725", \
            "0.2474, 0.2606, 0.3191, 0.4653, 0.6846", \
            "0.2745, 0.2877, 0.3462, 0.4924, 0.7117" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161" \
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
            "0.1703, 0.1814, 0.2307, 0.3541, 0.5393", \
            "0.1746, 0.1857, 0.2351, 0.3585, 0.5436", \
            "0.1842, 0.1954, 0.2447, 0.3681, 0.5532", \
            "0.2059, 0.2170, 0.2663, 0.3898, 0.5749" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.1610, 0.1702, 0.2111, 0.3135, 0.4670", \
            "0.1648, 0.1739, 0.2149, 0.3172, 0.4707", \
            "0.1732, 0.1824, 0.2234, 0.3257, 0.4792", \
            "0.1922, 0.2014, 0.2423, 0.3447, 0.4982" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161" \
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
            "0.2261, 0.2419, 0.3124, 0.4887, 0.7532", \
            "0.2322, 0.2481, 0.3186, 0.4949, 0.7594", \
            "0.2460, 0.2619, 0.3324, 0.5087, 0.7731", \
            "0.2770, 0.2928, 0.3634, 0.5396, 0.8041" \
          );
        }
        cell_fall (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.2128, 0.2259, 0.2844, 0.4306, 0.6499", \
            "0.2182, 0.2313, 0.2898, 0.4360, 0.6553", \
            "0.2302, 0.2434, 0.3019, 0.4481, 0.6674", \
            "0.2573, 0.2705, 0.3290, 0.4751, 0.6945" \
          );
        }
        rise_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997", \
            "0.0226, 0.0520, 0.1827, 0.5095, 0.9997" \
          );
        }
        fall_transition (droop_delay) {
          index_1 ("0.02, 0.2, 0.6, 1.5");
          index_2 ("0.001, 0.01, 0.05, 0.15, 0.3");
          values ( \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161", \
            "0.0190, 0.0430, 0.1496, 0.4162, 0.8161" \
          );
        }
      }
    }
  }
}
