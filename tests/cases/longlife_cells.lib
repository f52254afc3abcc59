library (longlife_case) {
  time_unit : "1ns";
  default_max_transition : 0.7;
  cell (case_buffer) {
    pin (X) { direction : output; max_transition : 0.4; }
  }
}
