/* A func view of the top cut down to its clock pin, whose minimum period of 1050 ps fits the 900 MHz grade's clock
   and not the 1 GHz grade's. */
library (boreray_kve_func_slow) {
  time_unit : "1ps";
  cell ("boreray_kve") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1050.0");
        }
        fall_constraint(scalar) {
          values("1050.0");
        }
      }
    }
  }
}
