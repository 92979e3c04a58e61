// Response credit buffer for one slice.
module kve_top_response_buffer #(
  parameter int DEPTH = 8,                // response credits of the slice
  parameter int KEY_DEPTH = 4             // scan matches of one outstanding scan
) (
  input  logic         clk,
  input  logic         rst_n,

  // Slice response port
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_kind,
  input  logic [5:0]   rsp_tag,
  input  logic         rsp_hit,
  input  logic         rsp_last,
  input  logic [4:0]   rsp_length,
  input  logic [24:0]  rsp_location,
  input  logic [127:0] rsp_key,
  output logic         rsp_credit,

  // Oldest beat
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [5:0]   head_tag,
  output logic         head_hit,
  output logic         head_last,
  output logic [4:0]   head_length,
  output logic [24:0]  head_location,
  output logic [127:0] head_key,
  input  logic         pop
);

  localparam logic [1:0] KIND_SCAN = 2'd2;
  localparam int BEAT_WIDTH = 40;

  logic                  queue_empty;
  logic                  key_push;
  logic                  key_pop;

  // CROSSING 2
  // The queue entries are the response register of the crossing, so a beat
  // from the slice goes straight into flops and the oldest one is read out
  // in the next cycle. Keys are kept only for scan matches.
  assign key_push = rsp_valid & (rsp_kind == KIND_SCAN) & rsp_hit;
  assign key_pop = pop & (head_kind == KIND_SCAN) & head_hit;

  kve_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (DEPTH)
  ) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rsp_valid),
    .push_data ({rsp_kind, rsp_tag, rsp_hit, rsp_last, rsp_length, rsp_location}),
    .pop       (pop),
    .pop_data  ({head_kind, head_tag, head_hit, head_last, head_length, head_location}),
    .empty     (queue_empty),
    .full      (),
    .count     ()
  );

  kve_fifo #(
    .WIDTH (128),
    .DEPTH (KEY_DEPTH)
  ) u_key_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (key_push),
    .push_data (rsp_key),
    .pop       (key_pop),
    .pop_data  (head_key),
    .empty     (),
    .full      (),
    .count     ()
  );

  assign head_valid = ~queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 1'b0;
    end else begin
      rsp_credit <= pop & head_valid;
    end
  end

endmodule
