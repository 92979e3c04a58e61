// One identification bit, drawn as a tie pair so that metal alone sets its value.
module kve_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the layout. Synthesis gets the kit's cells, the
  // testbench plain constants.
`ifdef SYNTHESIS
  TIEHIx1_ASAP7_75t_R u_high (.H (high));
  TIELOx1_ASAP7_75t_R u_low  (.L (low));
`else
  assign high = 1'b1;
  assign low  = 1'b0;
`endif

  assign value = VALUE ? high : low;

endmodule
