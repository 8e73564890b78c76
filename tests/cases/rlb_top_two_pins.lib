library (rlb_top_two_pins) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  nom_voltage : 0.63;
  nom_temperature : 100;
  nom_process : 1;

  /* rlb_top with two of its pins: the read-back must find the abstract's others missing */
  cell (rlb_top) {
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (fab_clk) {
      direction : output;
    }
  }
}
