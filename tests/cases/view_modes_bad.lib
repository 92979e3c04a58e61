/* A system-mode view of the top cut down to two pins: the minimum period on clk comes from a half-cycle scan shift
   path and scan_in[0] keeps its checks, as the views written without the modes' case analysis had them. */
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
          values("1138.7");
        }
        fall_constraint(scalar) {
          values("1138.7");
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("39.7");
        }
        fall_constraint(scalar) {
          values("14.67");
        }
      }
    }
    }
  }
}
