// Response queues, scan beat sequencing and response credits of a slice.
module kve_slice_response #(
  parameter int BEAT_DEPTH = 8,
  parameter int SCAN_DEPTH = 4,
  parameter int CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // admission
  input  logic [2:0]   beats_in_flight,
  input  logic [1:0]   scans_in_flight,
  output logic         beat_room,
  output logic         scan_room,

  // lookup and fill beat from the decision stage
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [5:0]   beat_tag,
  input  logic         beat_hit,
  input  logic [24:0]  beat_location,

  // scan result from the compare stage
  input  logic         scan_valid,
  input  logic [5:0]   scan_tag,
  input  logic [3:0]   scan_match,
  input  logic [511:0] scan_keys,
  input  logic [15:0]  scan_lengths_m1,
  input  logic [99:0]  scan_locations,

  // slice response port
  output logic         rsp_valid,
  output logic [1:0]   rsp_kind,
  output logic [5:0]   rsp_tag,
  output logic         rsp_hit,
  output logic         rsp_last,
  output logic [4:0]   rsp_length,
  output logic [24:0]  rsp_location,
  output logic [127:0] rsp_key,
  input  logic         rsp_credit
);

  localparam logic [1:0] KIND_SCAN = 2'd2;
  localparam int BEAT_WIDTH = 2 + 6 + 1 + 25;
  localparam int SCAN_WIDTH = 6 + 4 + 512 + 16 + 100;
  localparam int BEAT_COUNT_WIDTH = $clog2(BEAT_DEPTH + 1);
  localparam int SCAN_COUNT_WIDTH = $clog2(SCAN_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // QUEUES
  // Lookup and fill beats queue apart from scans, whose results are wide
  // and leave one beat per matching way.
  logic                        beat_push;
  logic                        beat_pop;
  logic [BEAT_WIDTH-1:0]       beat_head;
  logic                        beat_empty;
  logic [BEAT_COUNT_WIDTH-1:0] beat_count;
  logic                        scan_pop;
  logic [SCAN_WIDTH-1:0]       scan_head;
  logic                        scan_empty;
  logic [SCAN_COUNT_WIDTH-1:0] scan_count;
  logic                        beat_full;
  logic                        scan_full;
  logic                        unused_full;

  assign unused_full = beat_full ^ scan_full;

  kve_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_push),
    .push_data ({beat_kind, beat_tag, beat_hit, beat_location}),
    .pop       (beat_pop),
    .pop_data  (beat_head),
    .empty     (beat_empty),
    .full      (beat_full),
    .count     (beat_count)
  );

  kve_fifo #(
    .WIDTH (SCAN_WIDTH),
    .DEPTH (SCAN_DEPTH)
  ) u_scan_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (scan_valid),
    .push_data ({scan_tag, scan_match, scan_keys, scan_lengths_m1, scan_locations}),
    .pop       (scan_pop),
    .pop_data  (scan_head),
    .empty     (scan_empty),
    .full      (scan_full),
    .count     (scan_count)
  );

  // Counting every operation between issue and queue keeps the queues from
  // overflowing without a stall after the SRAM read.
  assign beat_room = ({1'b0, beat_count} + (BEAT_COUNT_WIDTH + 1)'(beats_in_flight))
                   < (BEAT_COUNT_WIDTH + 1)'(BEAT_DEPTH);
  assign scan_room = ({1'b0, scan_count} + (SCAN_COUNT_WIDTH + 1)'(scans_in_flight))
                   < (SCAN_COUNT_WIDTH + 1)'(SCAN_DEPTH);

  // SCAN BEATS
  logic [5:0]   head_tag;
  logic [3:0]   head_match;
  logic [511:0] head_keys;
  logic [15:0]  head_lengths_m1;
  logic [99:0]  head_locations;
  logic [3:0]   sent;
  logic [3:0]   pending;
  logic [1:0]   next_way;
  logic         closing;

  assign {head_tag, head_match, head_keys, head_lengths_m1, head_locations} = scan_head;
  assign pending = head_match & ~sent;
  assign closing = (pending == 4'd0);

  always_comb begin
    next_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (pending[w]) begin
        next_way = 2'(w);
      end
    end
  end

  // OUTPUT SELECT
  // Queued lookup and fill beats go first, then the decision stage directly,
  // then scan beats.
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_return;
  logic                    have_credit;
  logic                    send_queued;
  logic                    send_direct;
  logic                    send_scan;
  logic                    send;

  assign have_credit = (credits != '0);
  assign send_queued = have_credit & ~beat_empty;
  assign send_direct = have_credit & beat_empty & beat_valid;
  assign send_scan = have_credit & beat_empty & ~beat_valid & ~scan_empty;
  assign send = send_queued | send_direct | send_scan;

  assign beat_push = beat_valid & ~send_direct;
  assign beat_pop = send_queued;
  assign scan_pop = send_scan & closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (send_scan) begin
      if (closing) begin
        sent <= '0;
      end else begin
        sent <= sent | (4'd1 << next_way);
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credit_return <= rsp_credit;
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_return);
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
    end else begin
      rsp_valid <= send;
      if (send_queued || send_direct) begin
        rsp_last <= 1'b1;
      end else if (send_scan) begin
        rsp_last <= closing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_queued) begin
      {rsp_kind, rsp_tag, rsp_hit, rsp_location} <= beat_head;
      rsp_length <= '0;
      rsp_key <= '0;
    end else if (send_direct) begin
      rsp_kind <= beat_kind;
      rsp_tag <= beat_tag;
      rsp_hit <= beat_hit;
      rsp_location <= beat_location;
      rsp_length <= '0;
      rsp_key <= '0;
    end else if (send_scan) begin
      rsp_kind <= KIND_SCAN;
      rsp_tag <= head_tag;
      rsp_hit <= ~closing;
      rsp_length <= closing ? 5'd0 : {1'b0, head_lengths_m1[4*next_way +: 4]} + 5'd1;
      rsp_location <= closing ? 25'd0 : head_locations[25*next_way +: 25];
      rsp_key <= closing ? 128'd0 : head_keys[128*next_way +: 128];
    end
  end

endmodule
