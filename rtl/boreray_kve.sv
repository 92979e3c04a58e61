// Key-value NVMe command engine with four index cache slices.
module boreray_kve #(
  parameter int          IN_FLIGHT = 34,
  parameter logic [6:0]  RING_NODE_ID = 7'h01,
  parameter logic [10:0] JEDEC_ID = 11'h000,
  parameter logic [3:0]  VERSION = 4'h1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         cmd_last,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         cpl_last,

  output logic         map_req_valid,
  input  logic         map_req_ready,
  output logic [191:0] map_req_data,

  input  logic         map_rsp_valid,
  output logic         map_rsp_ready,
  input  logic [63:0]  map_rsp_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam logic [1:0] KIND_SCAN = 2'd2;

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic ring_clock;
  logic ring_reset_n;
  logic [3:0] slice_rst_q;
  logic [3:0] slice_rst_n;

  kve_reset_sync u_core_reset_sync (
    .clock         (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_rst_n)
  );

  // The ring logic runs on clk in the scan modes
  kve_clock_mux u_ring_clock_mux (
    .clock_0   (ring_clk),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (ring_clock)
  );

  kve_reset_sync u_ring_reset_sync (
    .clock         (ring_clock),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .reset_n       (ring_reset_n)
  );

  // One reset flop per slice, placed at its port. Test mode holds the slice
  // reset released, as it does the core reset.
  always_ff @(posedge clk) begin
    slice_rst_q <= {4{core_rst_n}};
  end

  assign slice_rst_n = slice_rst_q | {4{test_mode}};

  // SLICE PORTS
  logic [3:0]         req_valid;
  logic [3:0][1:0]    req_kind;
  logic [3:0][5:0]    req_tag;
  logic [3:0][7:0]    req_set;
  logic [3:0][4:0]    req_length;
  logic [3:0][127:0]  req_key;
  logic [3:0][24:0]   req_location;
  logic [3:0]         req_credit;
  logic [3:0]         rsp_valid;
  logic [3:0][1:0]    rsp_kind;
  logic [3:0][5:0]    rsp_tag;
  logic [3:0]         rsp_hit;
  logic [3:0]         rsp_last;
  logic [3:0][4:0]    rsp_length;
  logic [3:0][24:0]   rsp_location;
  logic [3:0][127:0]  rsp_key;
  logic [3:0]         rsp_credit;
  logic [3:0]         slice_ready;
  logic [3:0]         slice_mbist_done;
  logic [3:0][4:0]    slice_mbist_fail;
  logic [3:0][3:0]    slice_scan_in;
  logic [3:0][3:0]    slice_scan_out;

  logic [3:0]         slice_ready_q;
  logic [3:0]         slice_mbist_done_q;
  logic [3:0][4:0]    slice_mbist_fail_q;
  logic               slices_ready;

  // TEST CONTROL
  logic        bist_request;
  logic        bist_acknowledge;
  logic        status_request;
  logic [31:0] status_data;
  logic        status_acknowledge;
  logic [1:0]  scan_config;
  logic        drain_request;
  logic        drained;
  logic        bist_active;
  logic        bist_running;
  logic        mbist_start;
  logic        top_mbist_busy;
  logic        top_mbist_done;
  logic [1:0]  top_mbist_fail;
  logic [1:0]  mbist_ce;
  logic        mbist_we;
  logic [6:0]  mbist_address;
  logic        mbist_pattern;

  // CORE UNITS
  logic         intake_open;
  logic         response_enable;
  logic         core_empty;
  logic [6:0]   commands_ahead;
  logic         list_waiting;
  logic         list_closed;
  logic         fill_enable;

  logic         entry_valid;
  logic         entry_list;
  logic [1:0]   entry_kind;
  logic [15:0]  entry_cid;
  logic [4:0]   entry_length;
  logic [127:0] entry_key;
  logic [31:0]  entry_value_size;
  logic [15:0]  entry_max_count;
  logic         error_valid;
  logic         error_take;
  logic [15:0]  error_cid;
  logic [7:0]   error_opcode;
  logic [7:0]   error_status;
  logic         entry_counted;
  logic         entry_malformed;
  logic         parser_busy;

  logic         hash_next_valid;
  logic         hash_valid;
  logic [1:0]   hash_kind;
  logic [1:0]   hash_slice;
  logic [7:0]   hash_set;
  logic [21:0]  hash_signature;
  logic [1:0]   hash_busy;

  logic         issue_valid;
  logic [5:0]   issue_tag;
  logic [1:0]   issue_slice;
  logic [7:0]   issue_set;
  logic [4:0]   issue_length;
  logic [127:0] issue_key;
  logic         issue_reject;
  logic         staging_enable;
  logic         staging_write;
  logic [5:0]   staging_address;
  logic [255:0] staging_write_data;
  logic [255:0] staging_read_data;
  logic         read_valid;
  logic         read_to_map;
  logic         read_fill;
  logic [5:0]   read_tag;
  logic [24:0]  read_location;
  logic         dispatch_free;
  logic         map_free;
  logic [15:0]  response_cid;
  logic [1:0]   response_command;
  logic         pending_valid;
  logic [5:0]   pending_tag;
  logic [15:0]  pending_cid;
  logic [1:0]   pending_command;
  logic [1:0]   pending_result;
  logic [24:0]  pending_location;
  logic         pending_take;
  logic         completion_done;
  logic [5:0]   completion_done_tag;
  logic [6:0]   occupancy;
  logic         tracker_empty;
  logic         stale_response;
  logic         hit;
  logic         miss;

  logic         map_sent;
  logic [5:0]   map_sent_tag;
  logic         map_result_valid;
  logic [5:0]   map_result_tag;
  logic [1:0]   map_result_status;
  logic [24:0]  map_result_location;
  logic         map_idle;

  logic [3:0]       scan_valid;
  logic [3:0][7:0]  scan_set;
  logic [4:0]       scan_context;
  logic [4:0]       scan_length;
  logic [127:0]     scan_prefix;
  logic [3:0]       scan_taken;
  logic             response_valid;
  logic [1:0]       response_slice;
  logic [1:0]       response_kind;
  logic [5:0]       response_tag;
  logic             response_hit;
  logic             response_last;
  logic [4:0]       response_length;
  logic [24:0]      response_location;
  logic [127:0]     response_key;
  logic             list_ready;
  logic             dispatch_idle;
  logic             tracker_response;
  logic             scan_response;
  logic             direct_valid;
  logic             direct_taken;

  logic         context_enable;
  logic         context_write;
  logic [6:0]   context_address;
  logic [63:0]  context_write_data;
  logic [63:0]  context_read_data;
  logic         list_valid;
  logic         list_record;
  logic [15:0]  list_cid;
  logic [4:0]   list_length;
  logic [24:0]  list_location;
  logic [127:0] list_key;
  logic [15:0]  list_count;
  logic         list_pop;
  logic         list_idle;
  logic         completion_idle;

  // INTAKE AND DRAIN
  // Intake closes at a BIST request and stays closed through the run and the
  // meta sweep. The run waits until no accepted entry is left anywhere, so a
  // command in the parser or hasher never meets a macro under test. Mapping
  // responses close once the drained core has nothing outstanding.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_ready_q <= 4'd0;
      slice_mbist_done_q <= 4'd0;
      intake_open <= 1'b0;
      response_enable <= 1'b0;
      drained <= 1'b0;
    end else begin
      slice_ready_q <= slice_ready;
      slice_mbist_done_q <= slice_mbist_done;
      intake_open <= slices_ready & ~bist_active;
      response_enable <= slices_ready & ~bist_running & ~(drain_request & core_empty);
      drained <= core_empty;
    end
  end

  always_ff @(posedge clk) begin
    slice_mbist_fail_q <= slice_mbist_fail;
  end

  assign slices_ready = &slice_ready_q;
  assign core_empty = ~parser_busy & (hash_busy == 2'd0) & tracker_empty & dispatch_idle & map_idle &
                      list_idle & completion_idle;
  assign commands_ahead = occupancy + 7'(hash_busy);

  // PARSER
  kve_parser #(
    .IN_FLIGHT (IN_FLIGHT)
  ) u_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cmd_last         (cmd_last),
    .intake_open      (intake_open),
    .commands_ahead   (commands_ahead),
    .list_waiting     (list_waiting),
    .list_closed      (list_closed),
    .entry_valid      (entry_valid),
    .entry_list       (entry_list),
    .entry_kind       (entry_kind),
    .entry_cid        (entry_cid),
    .entry_length     (entry_length),
    .entry_key        (entry_key),
    .entry_value_size (entry_value_size),
    .entry_max_count  (entry_max_count),
    .error_valid      (error_valid),
    .error_take       (error_take),
    .error_cid        (error_cid),
    .error_opcode     (error_opcode),
    .error_status     (error_status),
    .entry_counted    (entry_counted),
    .entry_malformed  (entry_malformed),
    .busy             (parser_busy)
  );

  // HASHER
  kve_hasher u_hasher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (entry_valid),
    .in_kind        (entry_kind),
    .in_length      (entry_length),
    .in_key         (entry_key),
    .next_valid     (hash_next_valid),
    .out_valid      (hash_valid),
    .out_kind       (hash_kind),
    .out_slice      (hash_slice),
    .out_set        (hash_set),
    .out_signature  (hash_signature),
    .stages_busy    (hash_busy)
  );

  // HAZARD TRACKER
  assign tracker_response = response_valid & (response_kind != KIND_SCAN);
  assign scan_response = response_valid & (response_kind == KIND_SCAN);
  assign direct_valid = tracker_response & (response_kind == 2'd0) & response_hit;

  kve_hazard #(
    .IN_FLIGHT (IN_FLIGHT)
  ) u_hazard (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .fill_enable         (fill_enable),
    .alloc_next_valid    (hash_next_valid),
    .alloc_valid         (hash_valid),
    .alloc_kind          (hash_kind),
    .alloc_cid           (entry_cid),
    .alloc_length        (entry_length),
    .alloc_key           (entry_key),
    .alloc_value_size    (entry_value_size),
    .alloc_slice         (hash_slice),
    .alloc_set           (hash_set),
    .alloc_signature     (hash_signature),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_slice         (issue_slice),
    .issue_set           (issue_set),
    .issue_length        (issue_length),
    .issue_key           (issue_key),
    .issue_reject        (issue_reject),
    .staging_enable      (staging_enable),
    .staging_write       (staging_write),
    .staging_address     (staging_address),
    .staging_write_data  (staging_write_data),
    .read_valid          (read_valid),
    .read_to_map         (read_to_map),
    .read_fill           (read_fill),
    .read_tag            (read_tag),
    .read_location       (read_location),
    .dispatch_free       (dispatch_free),
    .map_free            (map_free),
    .response_valid      (tracker_response),
    .response_kind       (response_kind),
    .response_tag        (response_tag),
    .response_hit        (response_hit),
    .response_location   (response_location),
    .response_direct     (direct_taken),
    .response_cid        (response_cid),
    .response_command    (response_command),
    .map_sent            (map_sent),
    .map_sent_tag        (map_sent_tag),
    .map_result_valid    (map_result_valid),
    .map_result_tag      (map_result_tag),
    .map_result_status   (map_result_status),
    .map_result_location (map_result_location),
    .pending_valid       (pending_valid),
    .pending_tag         (pending_tag),
    .pending_cid         (pending_cid),
    .pending_command     (pending_command),
    .pending_result      (pending_result),
    .pending_location    (pending_location),
    .pending_take        (pending_take),
    .completion_done     (completion_done),
    .completion_done_tag (completion_done_tag),
    .occupancy           (occupancy),
    .empty               (tracker_empty),
    .stale_response      (stale_response),
    .hit                 (hit),
    .miss                (miss)
  );

  // STAGING SRAM
  kve_sram_64x256 u_staging (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (staging_enable),
    .we          (staging_write),
    .addr        (staging_address),
    .wd          (staging_write_data),
    .rd          (staging_read_data),
    .bist_active (bist_running),
    .bist_ce     (mbist_ce[0]),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_address[5:0]),
    .bist_wd     ({256{mbist_pattern}})
  );

  // DISPATCH
  kve_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_valid      (issue_valid),
    .lookup_tag        (issue_tag),
    .lookup_slice      (issue_slice),
    .lookup_set        (issue_set),
    .lookup_length     (issue_length),
    .lookup_key        (issue_key),
    .lookup_reject     (issue_reject),
    .staged_load       (read_valid & ~read_to_map),
    .staged_fill       (read_fill),
    .staged_tag        (read_tag),
    .staged_location   (read_location),
    .staged_word       (staging_read_data),
    .staged_free       (dispatch_free),
    .scan_valid        (scan_valid),
    .scan_set          (scan_set),
    .scan_context      (scan_context),
    .scan_length       (scan_length),
    .scan_prefix       (scan_prefix),
    .scan_taken        (scan_taken),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_tag           (req_tag),
    .req_set           (req_set),
    .req_length        (req_length),
    .req_key           (req_key),
    .req_location      (req_location),
    .req_credit        (req_credit),
    .rsp_valid         (rsp_valid),
    .rsp_kind          (rsp_kind),
    .rsp_tag           (rsp_tag),
    .rsp_hit           (rsp_hit),
    .rsp_last          (rsp_last),
    .rsp_length        (rsp_length),
    .rsp_location      (rsp_location),
    .rsp_key           (rsp_key),
    .rsp_credit        (rsp_credit),
    .response_valid    (response_valid),
    .response_slice    (response_slice),
    .response_kind     (response_kind),
    .response_tag      (response_tag),
    .response_hit      (response_hit),
    .response_last     (response_last),
    .response_length   (response_length),
    .response_location (response_location),
    .response_key      (response_key),
    .list_ready        (list_ready),
    .idle              (dispatch_idle)
  );

  // MAPPING ENGINE INTERFACE
  kve_map_if u_map_if (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_load    (read_valid & read_to_map),
    .request_tag     (read_tag),
    .staged_word     (staging_read_data),
    .request_free    (map_free),
    .map_req_valid   (map_req_valid),
    .map_req_ready   (map_req_ready),
    .map_req_data    (map_req_data),
    .sent            (map_sent),
    .sent_tag        (map_sent_tag),
    .response_enable (response_enable),
    .map_rsp_valid   (map_rsp_valid),
    .map_rsp_ready   (map_rsp_ready),
    .map_rsp_data    (map_rsp_data),
    .result_valid    (map_result_valid),
    .result_tag      (map_result_tag),
    .result_status   (map_result_status),
    .result_location (map_result_location),
    .idle            (map_idle)
  );

  // LIST ITERATOR
  kve_list u_list (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .entry_list         (entry_list),
    .entry_cid          (entry_cid),
    .entry_length       (entry_length),
    .entry_key          (entry_key),
    .entry_max_count    (entry_max_count),
    .list_waiting       (list_waiting),
    .list_closed        (list_closed),
    .context_enable     (context_enable),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_read_data  (context_read_data),
    .scan_valid         (scan_valid),
    .scan_set           (scan_set),
    .scan_context       (scan_context),
    .scan_length        (scan_length),
    .scan_prefix        (scan_prefix),
    .scan_taken         (scan_taken),
    .response_valid     (scan_response),
    .response_slice     (response_slice),
    .response_hit       (response_hit),
    .response_last      (response_last),
    .response_length    (response_length),
    .response_location  (response_location),
    .response_key       (response_key),
    .list_ready         (list_ready),
    .out_valid          (list_valid),
    .out_record         (list_record),
    .out_cid            (list_cid),
    .out_length         (list_length),
    .out_location       (list_location),
    .out_key            (list_key),
    .out_count          (list_count),
    .out_pop            (list_pop),
    .idle               (list_idle)
  );

  kve_sram_128x64 u_list_contexts (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (context_enable),
    .we          (context_write),
    .addr        (context_address),
    .wd          (context_write_data),
    .rd          (context_read_data),
    .bist_active (bist_running),
    .bist_ce     (mbist_ce[1]),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_address),
    .bist_wd     ({64{mbist_pattern}})
  );

  // COMPLETION BUILDER
  kve_completion u_completion (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .cpl_last         (cpl_last),
    .direct_valid     (direct_valid),
    .direct_tag       (response_tag),
    .direct_cid       (response_cid),
    .direct_command   (response_command),
    .direct_location  (response_location),
    .direct_taken     (direct_taken),
    .pending_valid    (pending_valid),
    .pending_tag      (pending_tag),
    .pending_cid      (pending_cid),
    .pending_command  (pending_command),
    .pending_result   (pending_result),
    .pending_location (pending_location),
    .pending_take     (pending_take),
    .error_valid      (error_valid),
    .error_cid        (error_cid),
    .error_opcode     (error_opcode),
    .error_status     (error_status),
    .error_take       (error_take),
    .list_valid       (list_valid),
    .list_record      (list_record),
    .list_cid         (list_cid),
    .list_length      (list_length),
    .list_location    (list_location),
    .list_key         (list_key),
    .list_count       (list_count),
    .list_pop         (list_pop),
    .done_valid       (completion_done),
    .done_tag         (completion_done_tag),
    .idle             (completion_idle)
  );

  // SLICES
  kve_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0]),
    .req_valid    (req_valid[0]),
    .req_kind     (req_kind[0]),
    .req_tag      (req_tag[0]),
    .req_set      (req_set[0]),
    .req_length   (req_length[0]),
    .req_key      (req_key[0]),
    .req_location (req_location[0]),
    .req_credit   (req_credit[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_kind     (rsp_kind[0]),
    .rsp_tag      (rsp_tag[0]),
    .rsp_hit      (rsp_hit[0]),
    .rsp_last     (rsp_last[0]),
    .rsp_length   (rsp_length[0]),
    .rsp_location (rsp_location[0]),
    .rsp_key      (rsp_key[0]),
    .rsp_credit   (rsp_credit[0]),
    .slice_ready  (slice_ready[0]),
    .mbist_start  (mbist_start),
    .mbist_done   (slice_mbist_done[0]),
    .mbist_fail   (slice_mbist_fail[0])
  );

  kve_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1]),
    .req_valid    (req_valid[1]),
    .req_kind     (req_kind[1]),
    .req_tag      (req_tag[1]),
    .req_set      (req_set[1]),
    .req_length   (req_length[1]),
    .req_key      (req_key[1]),
    .req_location (req_location[1]),
    .req_credit   (req_credit[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_kind     (rsp_kind[1]),
    .rsp_tag      (rsp_tag[1]),
    .rsp_hit      (rsp_hit[1]),
    .rsp_last     (rsp_last[1]),
    .rsp_length   (rsp_length[1]),
    .rsp_location (rsp_location[1]),
    .rsp_key      (rsp_key[1]),
    .rsp_credit   (rsp_credit[1]),
    .slice_ready  (slice_ready[1]),
    .mbist_start  (mbist_start),
    .mbist_done   (slice_mbist_done[1]),
    .mbist_fail   (slice_mbist_fail[1])
  );

  kve_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2]),
    .req_valid    (req_valid[2]),
    .req_kind     (req_kind[2]),
    .req_tag      (req_tag[2]),
    .req_set      (req_set[2]),
    .req_length   (req_length[2]),
    .req_key      (req_key[2]),
    .req_location (req_location[2]),
    .req_credit   (req_credit[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_kind     (rsp_kind[2]),
    .rsp_tag      (rsp_tag[2]),
    .rsp_hit      (rsp_hit[2]),
    .rsp_last     (rsp_last[2]),
    .rsp_length   (rsp_length[2]),
    .rsp_location (rsp_location[2]),
    .rsp_key      (rsp_key[2]),
    .rsp_credit   (rsp_credit[2]),
    .slice_ready  (slice_ready[2]),
    .mbist_start  (mbist_start),
    .mbist_done   (slice_mbist_done[2]),
    .mbist_fail   (slice_mbist_fail[2])
  );

  kve_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3]),
    .req_valid    (req_valid[3]),
    .req_kind     (req_kind[3]),
    .req_tag      (req_tag[3]),
    .req_set      (req_set[3]),
    .req_length   (req_length[3]),
    .req_key      (req_key[3]),
    .req_location (req_location[3]),
    .req_credit   (req_credit[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_kind     (rsp_kind[3]),
    .rsp_tag      (rsp_tag[3]),
    .rsp_hit      (rsp_hit[3]),
    .rsp_last     (rsp_last[3]),
    .rsp_length   (rsp_length[3]),
    .rsp_location (rsp_location[3]),
    .rsp_key      (rsp_key[3]),
    .rsp_credit   (rsp_credit[3]),
    .slice_ready  (slice_ready[3]),
    .mbist_start  (mbist_start),
    .mbist_done   (slice_mbist_done[3]),
    .mbist_fail   (slice_mbist_fail[3])
  );

  // MEMORY BIST OF THE TOP MACROS
  // Macro 0 is the staging SRAM, macro 1 the list context SRAM.
  kve_mbist #(
    .NUM        (2),
    .ADDR_WIDTH (7),
    .DATA_WIDTH (256),
    .DEPTHS     ({16'd128, 16'd64}),
    .WIDTHS     ({16'd64, 16'd256})
  ) u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (mbist_start),
    .busy        (top_mbist_busy),
    .done        (top_mbist_done),
    .fail        (top_mbist_fail),
    .mem_ce      (mbist_ce),
    .mem_we      (mbist_we),
    .mem_addr    (mbist_address),
    .mem_pattern (mbist_pattern),
    .rd_data     ({192'd0, context_read_data, staging_read_data})
  );

  kve_test_ctrl u_test_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .drain_request      (drain_request),
    .drained            (drained),
    .bist_active        (bist_active),
    .bist_running       (bist_running),
    .mbist_start        (mbist_start),
    .slice_mbist_done   (slice_mbist_done_q),
    .slice_mbist_fail   (slice_mbist_fail_q),
    .top_mbist_done     (top_mbist_done),
    .top_mbist_fail     (top_mbist_fail),
    .slices_ready       (slices_ready)
  );

  // TAP
  kve_tap #(
    .JEDEC_ID (JEDEC_ID),
    .VERSION  (VERSION)
  ) u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .scan_config        (scan_config)
  );

  // CONFIGURATION RING
  kve_ring #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring (
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .command_accepted (entry_counted),
    .hit              (hit),
    .miss             (miss),
    .stale_response   (stale_response),
    .malformed_entry  (entry_malformed),
    .fill_enable      (fill_enable)
  );

  // SCAN CHAINS
  // Chain c runs from scan_in[c] through segment c % 4 of slice c / 4. The
  // top segments are stitched in after placement. SCAN_CFG joins the chains
  // in series for testers with four channels or one.
  logic [15:0] chain_in;
  logic [15:0] chain_out;
  logic [1:0]  chain_config;

  // SCAN_CFG is a TCK register that reaches the scan inputs of every slice.
  // Test mode qualifies it, so in the system the chain muxes are constant and
  // no TCK path ends at a slice flop.
  assign chain_config = test_mode ? scan_config : 2'd0;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      chain_out[c] = slice_scan_out[c / 4][c % 4];
    end
  end

  always_comb begin
    chain_in = scan_in;
    scan_out = chain_out;
    if (chain_config == 2'd1) begin
      scan_out = 16'd0;
      for (int g = 0; g < 4; g++) begin
        for (int k = 1; k < 4; k++) begin
          chain_in[4*g + k] = chain_out[4*g + k - 1];
        end
        chain_in[4*g] = scan_in[g];
        scan_out[g] = chain_out[4*g + 3];
      end
    end else if (chain_config == 2'd2) begin
      scan_out = 16'd0;
      for (int c = 1; c < 16; c++) begin
        chain_in[c] = chain_out[c - 1];
      end
      scan_out[0] = chain_out[15];
    end
    // Outside test mode the chain tails carry functional flops, which no
    // one reads: scan_out is held low there, so it is quiet in the system
    // and no path from the core reaches it in the func and mbist modes.
    if (!test_mode) begin
      scan_out = 16'd0;
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      slice_scan_in[c / 4][c % 4] = chain_in[c];
    end
  end

  // Status bits are read through the TAP
  logic unused_test;
  assign unused_test = top_mbist_busy;

endmodule
