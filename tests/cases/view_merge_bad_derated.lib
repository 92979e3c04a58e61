library (kve_slice_slow) {
  cell ("kve_slice") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("req_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("52.0");
        }
      }
    }
    pin("rsp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("315.0");
        }
      }
    }
  }
}
