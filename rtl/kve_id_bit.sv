// One identification bit, drawn as a tie pair so that metal alone sets its value.
module kve_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the layout, whichever one the bit uses.
  TIEHIx1_ASAP7_75t_R u_high (.H (high));
  TIELOx1_ASAP7_75t_R u_low  (.L (low));

  assign value = VALUE ? high : low;

endmodule
