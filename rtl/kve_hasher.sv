// CRC-32C of key length and key, split into slice, set and signature.
module kve_hasher (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [15:0]  in_cid,
  input  logic [4:0]   in_length,
  input  logic [127:0] in_key,
  input  logic [31:0]  in_value_size,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [15:0]  out_cid,
  output logic [4:0]   out_length,
  output logic [127:0] out_key,
  output logic [31:0]  out_value_size,
  output logic [1:0]   out_slice,
  output logic [7:0]   out_set,
  output logic [21:0]  out_signature,

  output logic [1:0]   stages_busy        // entries in the two stages
);

  // Reflected Castagnoli polynomial
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  logic         fold_valid;
  logic [1:0]   fold_kind;
  logic [15:0]  fold_cid;
  logic [4:0]   fold_length;
  logic [127:0] fold_key;
  logic [31:0]  fold_value_size;
  logic [31:0]  head_state;               // after the length and key bytes 0 to 7
  logic [31:0]  tail_state;               // key bytes 8 to 15 from a zero state

  logic [31:0]  crc;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      next = next[0] ? ((next >> 1) ^ POLYNOMIAL) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] head_fold(input logic [4:0] length, input logic [127:0] key);
    logic [31:0] state;
    state = crc_byte(32'hFFFF_FFFF, {3'd0, length});
    for (int i = 0; i < 8; i++) begin
      state = crc_byte(state, key[8*i +: 8]);
    end
    return state;
  endfunction

  function automatic logic [31:0] tail_fold(input logic [127:0] key);
    logic [31:0] state;
    state = 32'd0;
    for (int i = 8; i < 16; i++) begin
      state = crc_byte(state, key[8*i +: 8]);
    end
    return state;
  endfunction

  // Advancing a state over eight zero bytes is linear, so the two halves
  // computed apart combine with an exclusive or.
  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      next = crc_byte(next, 8'h00);
    end
    return next;
  endfunction

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fold_kind <= in_kind;
      fold_cid <= in_cid;
      fold_length <= in_length;
      fold_key <= in_key;
      fold_value_size <= in_value_size;
      head_state <= head_fold(in_length, in_key);
      tail_state <= tail_fold(in_key);
    end
  end

  // STAGE 4
  assign crc = ~(advance(head_state) ^ tail_state);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      out_kind <= fold_kind;
      out_cid <= fold_cid;
      out_length <= fold_length;
      out_key <= fold_key;
      out_value_size <= fold_value_size;
      out_slice <= crc[1:0];
      out_set <= crc[9:2];
      out_signature <= crc[31:10];
    end
  end

  assign stages_busy = 2'(fold_valid) + 2'(out_valid);

endmodule
