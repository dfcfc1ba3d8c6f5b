/* Ditchling-BFP PLL timing view, SS corner */
library (bfp_pll_ss) {
  comment : "Written from the PLL figures of the Ditchling-BFP requirements, not characterized";
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 320;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_output_pin_cap : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (bfp_pll_delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 46.08");
  }
  lu_table_template (bfp_pll_constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }

  type (bfp_pll_bandwidth) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bfp_pll_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (bfp_pll) {
    area : 720;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    /* The static part stands for the bias and regulator current (0.54 mW). The
       rest of the 2.7 mW is booked on ref_clk edges (8.64 pJ each at 125 MHz). */
    cell_leakage_power : 540000000;

    /* reference */
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 80;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      internal_power () {
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ("8640");
        }
        fall_power (scalar) {
          values ("8640");
        }
      }
    }

    /* bypass */
    pin (byp_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 80;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (bypass) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* control, held 150 ps either side of the reference edge */
    pin (enable) {
      direction : input;
      capacitance : 0.6;
      max_transition : 160;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
        fall_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
        fall_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
      }
    }
    bus (bandwidth) {
      bus_type : bfp_pll_bandwidth;
      direction : input;
      capacitance : 0.6;
      max_transition : 160;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
        fall_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
        fall_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
      }
    }
    bus (trim) {
      bus_type : bfp_pll_trim;
      direction : input;
      capacitance : 0.6;
      max_transition : 160;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
        fall_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
        fall_constraint (bfp_pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
      }
    }

    /* core clock, timed only through the bypass */
    pin (clk_out) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "byp_clk";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (bfp_pll_delay_2x2) {
          values ("57, 90", "105, 138");
        }
        cell_fall (bfp_pll_delay_2x2) {
          values ("54, 86", "102, 134");
        }
        rise_transition (bfp_pll_delay_2x2) {
          values ("12, 60", "21, 69");
        }
        fall_transition (bfp_pll_delay_2x2) {
          values ("11, 54", "20, 63");
        }
      }
    }

    /* lock is asynchronous and has no arc */
    pin (lock) {
      direction : output;
      max_capacitance : 23.04;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
