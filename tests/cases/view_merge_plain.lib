library (kve_slice_slow) {
  cell ("kve_slice") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
      }
    }
    pin("rsp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("300.0");
        }
      }
    }
  }
}
