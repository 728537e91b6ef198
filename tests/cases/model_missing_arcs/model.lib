library (genoa_phv_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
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

  cell ("genoa_phv") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 12.38;
      timing() {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("198.72"); }
        cell_fall(scalar) { values("208.40"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("260.62"); }
        cell_fall(scalar) { values("267.07"); }
      }
    }
    pin("prs_valid") {
      direction : input;
      capacitance : 2.06;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-19.63"); }
        fall_constraint(scalar) { values("-21.91"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("95.94"); }
        fall_constraint(scalar) { values("106.05"); }
      }
    }
    /* the setup and hold arcs of dp_ready are left out */
    pin("dp_ready") {
      direction : input;
      capacitance : 2.52;
    }
    pin("dp_valid") {
      direction : output;
      capacitance : 0.79;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("364.48"); }
        rise_transition(scalar) { values("9.49"); }
        cell_fall(scalar) { values("363.31"); }
        fall_transition(scalar) { values("9.49"); }
      }
    }
  }
}
