/* Bad input of scripts/check_views.py, written for the project: a set of three corner views of a block with one
   output, where the fast view carries the slow view's clock-to-output, as a view written with several corners
   loaded does. The check must fail on it. */
library (views_mixed_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  nom_process : 1.0;
  nom_voltage : 1.08;
  lu_table_template(clock_to_output) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.0966,0.6408");
    index_2("0.005,0.05,0.2");
  }
  cell (views_mixed) {
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin(result) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(clock_to_output) {
          values("1.84962,2.21758,2.74651", "1.90611,2.27407,2.80300");
        }
        cell_fall(clock_to_output) {
          values("1.84962,2.21758,2.74651", "1.90611,2.27407,2.80300");
        }
      }
    }
  }
}
