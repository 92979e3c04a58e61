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

  logic [BEAT_WIDTH-1:0] beat_in;
  logic [BEAT_WIDTH-1:0] queue_head;
  logic                  queue_empty;
  logic                  head_free;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  head_load;
  logic                  key_push;
  logic                  key_pop;

  // CROSSING 2
  // The head register is the response register of the crossing. A beat that
  // finds it free goes straight in and is read out in the next cycle, so the
  // arbiter sees flops and not a read of the queue. The queue behind it holds
  // the other credits. Keys are kept only for scan matches.
  assign beat_in = {rsp_kind, rsp_tag, rsp_hit, rsp_last, rsp_length, rsp_location};
  assign head_free = ~head_valid | pop;
  assign queue_pop = head_free & ~queue_empty;
  assign queue_push = rsp_valid & ~(head_free & queue_empty);
  assign head_load = head_free & (~queue_empty | rsp_valid);

  kve_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (beat_in),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .empty     (queue_empty),
    .full      (),
    .count     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~queue_empty | rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {head_kind, head_tag, head_hit, head_last, head_length, head_location} <= queue_empty ? beat_in : queue_head;
    end
  end

  assign key_push = rsp_valid & (rsp_kind == KIND_SCAN) & rsp_hit;
  assign key_pop = pop & (head_kind == KIND_SCAN) & head_hit;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 1'b0;
    end else begin
      rsp_credit <= pop & head_valid;
    end
  end

endmodule
