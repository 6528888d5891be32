library (bse_top_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("bse_top") {
    pin("ld_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-373.677");
        }
        fall_constraint(scalar) {
          values("-373.677");
        }
      }
    }
  }
}
