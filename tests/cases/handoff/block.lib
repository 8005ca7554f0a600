library (handoff_block_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell ("handoff_block") {
    area : 8000;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin("d") {
      direction : input;
      capacitance : 0.005;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.3"); }
        fall_constraint(scalar) { values("0.3"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.1"); }
        fall_constraint(scalar) { values("0.1"); }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("1.2"); }
        cell_fall(scalar) { values("1.1"); }
        rise_transition(scalar) { values("0.2"); }
        fall_transition(scalar) { values("0.2"); }
      }
    }
  }
}
