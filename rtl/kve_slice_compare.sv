// Key compare of one way under a byte mask, exact or by prefix.
module kve_slice_compare (
  input  logic [127:0] key,
  input  logic [3:0]   length_m1,   // key or prefix length less one
  input  logic [15:0]  byte_mask,   // bytes below the length
  input  logic         prefix,
  input  logic [127:0] way_key,
  input  logic [3:0]   way_length_m1,
  input  logic         way_valid,
  output logic         match
);

  logic [15:0] byte_equal;
  logic        length_ok;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_equal[b] = (key[8*b +: 8] == way_key[8*b +: 8]) | ~byte_mask[b];
    end
  end

  assign length_ok = prefix ? (way_length_m1 >= length_m1) : (way_length_m1 == length_m1);
  assign match = way_valid & length_ok & (&byte_equal);

endmodule
