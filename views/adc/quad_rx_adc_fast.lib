library (quad_rx_adc_fast_1p32V_m40C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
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
  operating_conditions (sg13g2_stdcell_fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : sg13g2_stdcell_fast_1p32V_m40C;

  /* SUPPLIES */
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0);
  voltage_map (AVDD, 1.2);
  voltage_map (AVSS, 0);

  /* TABLES AND BUSES */
  lu_table_template (output_load_6) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.02, 0.04, 0.07, 0.1, 0.15, 0.2");
  }
  type (dout_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 112;
    bit_from : 111;
    bit_to : 0;
    downto : true;
  }
  type (ctrl_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (quad_rx_adc) {
    area : 500000;
    is_macro_cell : true;
    /* The 60 mA drawn from AVDD is not in this Liberty. */
    cell_leakage_power : 5.28e+09;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pg_pin (AVDD) {
      voltage_name : AVDD;
      pg_type : primary_power;
    }
    pg_pin (AVSS) {
      voltage_name : AVSS;
      pg_type : primary_ground;
    }

    /* CLOCK */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.02;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* SAMPLE OUTPUTS */
    bus (dout) {
      bus_type : dout_bus;
      direction : output;
      capacitance : 0.02;
      max_capacitance : 0.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_load_6) {
          values ("1.2, 1.2, 1.221, 1.242, 1.277, 1.312");
        }
        cell_fall (output_load_6) {
          values ("1.2, 1.2, 1.221, 1.242, 1.277, 1.312");
        }
        rise_transition (output_load_6) {
          values ("0.058, 0.086, 0.128, 0.17, 0.24, 0.31");
        }
        fall_transition (output_load_6) {
          values ("0.058, 0.086, 0.128, 0.17, 0.24, 0.31");
        }
      }
    }
    pin (dvalid) {
      direction : output;
      capacitance : 0.02;
      max_capacitance : 0.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_load_6) {
          values ("1.2, 1.2, 1.221, 1.242, 1.277, 1.312");
        }
        cell_fall (output_load_6) {
          values ("1.2, 1.2, 1.221, 1.242, 1.277, 1.312");
        }
        rise_transition (output_load_6) {
          values ("0.058, 0.086, 0.128, 0.17, 0.24, 0.31");
        }
        fall_transition (output_load_6) {
          values ("0.058, 0.086, 0.128, 0.17, 0.24, 0.31");
        }
      }
    }

    /* CONTROL INPUTS */
    bus (ctrl) {
      bus_type : ctrl_bus;
      direction : input;
      capacitance : 0.02;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("4.7");
        }
        fall_constraint (scalar) {
          values ("4.7");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.4");
        }
        fall_constraint (scalar) {
          values ("0.4");
        }
      }
    }
  }
}
