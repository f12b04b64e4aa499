/* A view of vpu_top without its output sb_ready */
library (vpu_top_missing_pin) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell (vpu_top) {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.037;
    }
    pin ("rst_n") {
      direction : input;
      capacitance : 0.150;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("-0.200");
        }
        fall_constraint (scalar) {
          values ("-0.210");
        }
      }
    }
    pin ("sb_valid") {
      direction : input;
      capacitance : 0.180;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.450");
        }
        fall_constraint (scalar) {
          values ("0.310");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.340");
        }
        fall_constraint (scalar) {
          values ("0.590");
        }
      }
    }
  }
}
