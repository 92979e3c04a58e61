// CRC-32C of key length and key, split into slice, set and signature.
module kve_hasher (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [4:0]   in_length,
  input  logic [127:0] in_key,

  output logic         next_valid,        // stage 3 holds an entry
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [1:0]   out_slice,
  output logic [7:0]   out_set,
  output logic [21:0]  out_signature,

  output logic [1:0]   stages_busy        // entries in the two stages
);

  // Reflected Castagnoli polynomial
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  localparam int DATA_BITS = 136;          // length byte, then key bytes 0 to 15
  localparam int PARTS = 4;                // partial parities per CRC bit at stage 3
  localparam int PART_BITS = DATA_BITS / PARTS;

  logic         fold_valid;
  logic [1:0]   fold_kind;
  logic [31:0][PARTS-1:0] fold_part;      // stage 3 parities of each quarter of the data
  logic [DATA_BITS-1:0] data;
  logic [31:0][PARTS-1:0] crc_part;
  logic [31:0]  crc_state;

  function automatic logic [31:0] crc_bytes(input logic [31:0] state, input logic [DATA_BITS-1:0] bytes);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < DATA_BITS / 8; i++) begin
      next = next ^ {24'd0, bytes[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        next = (next >> 1) ^ (POLYNOMIAL & {32{next[0]}});
      end
    end
    return next;
  endfunction

  function automatic logic [31:0][DATA_BITS-1:0] parity_masks();
    logic [31:0][DATA_BITS-1:0] masks;
    logic [31:0] response;
    for (int i = 0; i < DATA_BITS; i++) begin
      response = crc_bytes(32'd0, DATA_BITS'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = response[j];
      end
    end
    return masks;
  endfunction

  // The CRC is affine in the data, so each state bit is a constant and the
  // parity of a fixed set of data bits. Written that way it builds as
  // balanced trees, not as the long chain of the bytewise form. The trees
  // are cut after stage 3 into four parities per bit, which stage 4 joins,
  // because one tree of up to 136 inputs does not fit a cycle.
  localparam logic [31:0][DATA_BITS-1:0] MASKS = parity_masks();
  localparam logic [31:0] INITIAL_PART = crc_bytes(32'hFFFF_FFFF, '0);

  assign data = {in_key, 3'd0, in_length};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      for (int p = 0; p < PARTS; p++) begin
        crc_part[j][p] = ^(data[p*PART_BITS +: PART_BITS] & MASKS[j][p*PART_BITS +: PART_BITS]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_state[j] = INITIAL_PART[j] ^ (^fold_part[j]);
    end
  end

  // STAGE 3
  // Data registers load every cycle and are qualified by the valid flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    fold_kind <= in_kind;
    fold_part <= crc_part;
  end

  // STAGE 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_kind <= fold_kind;
    out_slice <= ~crc_state[1:0];
    out_set <= ~crc_state[9:2];
    out_signature <= ~crc_state[31:10];
  end

  assign next_valid = fold_valid;
  assign stages_busy = 2'(fold_valid) + 2'(out_valid);

endmodule
