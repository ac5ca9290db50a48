/* Stand-in for a timing model of tmn_top: four ports with the arcs that the model check reads */
library (tmn_top_SS) {
  comment : "test case for scripts/views/model_check.tcl";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("5.0, 20.0");
  }

  cell ("tmn_top") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 19.0;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.0;
    }
    pin("pix_in_valid") {
      direction : input;
      capacitance : 2.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-112.50");
        }
        fall_constraint(scalar) {
          values("-110.78");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("248.80");
        }
        fall_constraint(scalar) {
          values("240.00");
        }
      }
    }
    pin("pix_out_valid") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load) {
          values("462.00, 492.00");
        }
        rise_transition(load) {
          values("30.0, 90.0");
        }
        cell_fall(load) {
          values("458.00, 482.00");
        }
        fall_transition(load) {
          values("25.0, 70.0");
        }
      }
    }
  }
}
