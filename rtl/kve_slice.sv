// Hardened index cache slice with 256 sets of four ways.
module kve_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic [5:0]   req_tag,
  input  logic [7:0]   req_set,
  input  logic [4:0]   req_length,
  input  logic [127:0] req_key,
  input  logic [24:0]  req_location,
  output logic         req_credit,

  output logic         rsp_valid,
  output logic [1:0]   rsp_kind,
  output logic [5:0]   rsp_tag,
  output logic         rsp_hit,
  output logic         rsp_last,
  output logic [4:0]   rsp_length,
  output logic [24:0]  rsp_location,
  output logic [127:0] rsp_key,
  input  logic         rsp_credit,

  output logic         slice_ready,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [4:0]   mbist_fail
);

  localparam int REQUEST_WIDTH = 2 + 6 + 8 + 4 + 128 + 25;

  // SCAN
  // Chains are stitched after placement, and scan_out is tied off until then.
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out = '0;

  // PORT REGISTERS
  // Every input lands in a flop first, so the crossing keeps its margin.
  logic                     reset_n;
  logic                     start_bist;
  logic                     in_valid;
  logic [REQUEST_WIDTH-1:0] in_request;

  // Lengths are 1 to 16, so their low four bits less one give the meta field.
  logic unused_length;

  assign unused_length = req_length[4];

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    start_bist <= mbist_start;
    in_request <= {req_kind, req_tag, req_set, req_length[3:0], req_key, req_location};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  // INTAKE
  // A request issues straight from the input register when nothing waits
  // ahead of it, else it queues. Four credits fit the queue.
  logic                     queue_empty;
  logic                     queue_full;
  logic [2:0]               queue_count;
  logic                     issue;
  logic                     head_valid;
  logic [1:0]               head_kind;
  logic [5:0]               head_tag;
  logic [7:0]               head_set;
  logic [3:0]               head_length;
  logic [127:0]             head_key;
  logic [24:0]              head_location;
  logic                     unused_queue;

  kve_fifo #(
    .WIDTH  (REQUEST_WIDTH),
    .DEPTH  (4),
    .BYPASS (1'b1)
  ) u_request_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (in_valid),
    .push_data (in_request),
    .pop       (issue),
    .pop_data  ({head_kind, head_tag, head_set, head_length, head_key, head_location}),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  assign unused_queue = ^{queue_full, queue_count};
  assign head_valid = ~queue_empty | in_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= issue;
    end
  end

  // SWEEP AND READY
  logic       mbist_busy;
  logic       sweep_active;
  logic [7:0] sweep_address;

  kve_slice_sweep u_sweep (
    .clk           (clk),
    .rst_n         (reset_n),
    .mbist_start   (start_bist),
    .mbist_busy    (mbist_busy),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .ready         (slice_ready)
  );

  // SET PIPELINE
  logic         beat_room;
  logic         scan_room;
  logic [2:0]   beats_in_flight;
  logic [1:0]   scans_in_flight;
  logic [3:0]   way_ce;
  logic [3:0]   way_we;
  logic [7:0]   way_addr;
  logic [127:0] way_wd;
  logic [511:0] way_rd;
  logic         meta_ce;
  logic         meta_we;
  logic [7:0]   meta_addr;
  logic [127:0] meta_wd;
  logic [127:0] meta_rd;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [5:0]   beat_tag;
  logic         beat_hit;
  logic [24:0]  beat_location;
  logic         scan_valid;
  logic [5:0]   scan_tag;
  logic [3:0]   scan_match;
  logic [511:0] scan_keys;
  logic [15:0]  scan_lengths_m1;
  logic [99:0]  scan_locations;

  kve_slice_pipe u_pipe (
    .clk             (clk),
    .rst_n           (reset_n),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_tag        (head_tag),
    .head_set        (head_set),
    .head_length     (head_length),
    .head_key        (head_key),
    .head_location   (head_location),
    .issue           (issue),
    .ready           (slice_ready),
    .beat_room       (beat_room),
    .scan_room       (scan_room),
    .beats_in_flight (beats_in_flight),
    .scans_in_flight (scans_in_flight),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .way_ce          (way_ce),
    .way_we          (way_we),
    .way_addr        (way_addr),
    .way_wd          (way_wd),
    .way_rd          (way_rd),
    .meta_ce         (meta_ce),
    .meta_we         (meta_we),
    .meta_addr       (meta_addr),
    .meta_wd         (meta_wd),
    .meta_rd         (meta_rd),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_tag        (beat_tag),
    .beat_hit        (beat_hit),
    .beat_location   (beat_location),
    .scan_valid      (scan_valid),
    .scan_tag        (scan_tag),
    .scan_match      (scan_match),
    .scan_keys       (scan_keys),
    .scan_lengths_m1 (scan_lengths_m1),
    .scan_locations  (scan_locations)
  );

  // RESPONSES
  kve_slice_response u_response (
    .clk             (clk),
    .rst_n           (reset_n),
    .beats_in_flight (beats_in_flight),
    .scans_in_flight (scans_in_flight),
    .beat_room       (beat_room),
    .scan_room       (scan_room),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_tag        (beat_tag),
    .beat_hit        (beat_hit),
    .beat_location   (beat_location),
    .scan_valid      (scan_valid),
    .scan_tag        (scan_tag),
    .scan_match      (scan_match),
    .scan_keys       (scan_keys),
    .scan_lengths_m1 (scan_lengths_m1),
    .scan_locations  (scan_locations),
    .rsp_valid       (rsp_valid),
    .rsp_kind        (rsp_kind),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_last        (rsp_last),
    .rsp_length      (rsp_length),
    .rsp_location    (rsp_location),
    .rsp_key         (rsp_key),
    .rsp_credit      (rsp_credit)
  );

  // MEMORY BIST
  logic [4:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_pattern;
  logic [127:0] bist_wd;

  kve_mbist #(
    .NUM        (5),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128),
    .DEPTHS     ({5{16'd256}}),
    .WIDTHS     ({5{16'd128}})
  ) u_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (start_bist),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .mem_ce      (bist_ce),
    .mem_we      (bist_we),
    .mem_addr    (bist_addr),
    .mem_pattern (bist_pattern),
    .rd_data     ({meta_rd, way_rd})
  );

  assign bist_wd = {128{bist_pattern}};

  // SRAMS
  kve_sram_256x128 u_sram_way_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (way_ce[0]),
    .we          (way_we[0]),
    .addr        (way_addr),
    .wd          (way_wd),
    .rd          (way_rd[127:0]),
    .bist_active (mbist_busy),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  kve_sram_256x128 u_sram_way_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (way_ce[1]),
    .we          (way_we[1]),
    .addr        (way_addr),
    .wd          (way_wd),
    .rd          (way_rd[255:128]),
    .bist_active (mbist_busy),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  kve_sram_256x128 u_sram_way_2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (way_ce[2]),
    .we          (way_we[2]),
    .addr        (way_addr),
    .wd          (way_wd),
    .rd          (way_rd[383:256]),
    .bist_active (mbist_busy),
    .bist_ce     (bist_ce[2]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  kve_sram_256x128 u_sram_way_3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (way_ce[3]),
    .we          (way_we[3]),
    .addr        (way_addr),
    .wd          (way_wd),
    .rd          (way_rd[511:384]),
    .bist_active (mbist_busy),
    .bist_ce     (bist_ce[3]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  kve_sram_256x128 u_sram_meta (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (meta_ce),
    .we          (meta_we),
    .addr        (meta_addr),
    .wd          (meta_wd),
    .rd          (meta_rd),
    .bist_active (mbist_busy),
    .bist_ce     (bist_ce[4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

endmodule
