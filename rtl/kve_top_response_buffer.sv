// Response register and credit buffer for one slice.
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
  input  logic         pop,

  output logic         idle
);

  localparam logic [1:0] KIND_SCAN = 2'd2;
  localparam int BEAT_WIDTH = 40;

  logic                  capture_valid;
  logic [1:0]            capture_kind;
  logic [5:0]            capture_tag;
  logic                  capture_hit;
  logic                  capture_last;
  logic [4:0]            capture_length;
  logic [24:0]           capture_location;
  logic [127:0]          capture_key;
  logic [BEAT_WIDTH-1:0] capture_beat;

  logic                  queue_empty;
  logic                  queue_push;
  logic                  queue_pop;
  logic [BEAT_WIDTH-1:0] queue_head;
  logic                  key_push;
  logic                  key_pop;
  logic [127:0]          key_head;
  logic                  head_scan_match;

  // CROSSING 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      capture_kind <= rsp_kind;
      capture_tag <= rsp_tag;
      capture_hit <= rsp_hit;
      capture_last <= rsp_last;
      capture_length <= rsp_length;
      capture_location <= rsp_location;
      capture_key <= rsp_key;
    end
  end

  assign capture_beat = {capture_kind, capture_tag, capture_hit, capture_last, capture_length, capture_location};

  // CREDIT QUEUE
  // The response register is read directly while the queue is empty, which
  // keeps a hit at one cycle between the response register and the
  // completion register. Keys are kept only for scan matches.
  assign queue_pop = pop & ~queue_empty;
  assign queue_push = capture_valid & ~(queue_empty & pop);
  assign key_push = queue_push & (capture_kind == KIND_SCAN) & capture_hit;
  assign head_scan_match = (head_kind == KIND_SCAN) & head_hit;
  assign key_pop = queue_pop & head_scan_match;

  kve_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (DEPTH)
  ) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (capture_beat),
    .pop       (queue_pop),
    .pop_data  (queue_head),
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
    .push_data (capture_key),
    .pop       (key_pop),
    .pop_data  (key_head),
    .empty     (),
    .full      (),
    .count     ()
  );

  // HEAD
  assign head_valid = ~queue_empty | capture_valid;
  assign {head_kind, head_tag, head_hit, head_last, head_length, head_location} =
         queue_empty ? capture_beat : queue_head;
  assign head_key = queue_empty ? capture_key : key_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 1'b0;
    end else begin
      rsp_credit <= pop & head_valid;
    end
  end

  assign idle = ~head_valid;

endmodule
