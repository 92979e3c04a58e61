// Crossbar from lookups, fills and scans to the slices, and the response arbiter.
module kve_dispatch (
  input  logic               clk,
  input  logic               rst_n,

  // New lookups, stage 5 register
  input  logic               lookup_valid,
  input  logic [5:0]         lookup_tag,
  input  logic [1:0]         lookup_slice,
  input  logic [7:0]         lookup_set,
  input  logic [4:0]         lookup_length,
  input  logic [127:0]       lookup_key,
  output logic               lookup_reject,

  // Lookups and fills read back from staging
  input  logic               staged_load,
  input  logic               staged_fill,
  input  logic [5:0]         staged_tag,
  input  logic [24:0]        staged_location,
  input  logic [255:0]       staged_word,
  output logic               staged_free,

  // List scans
  input  logic [3:0]         scan_valid,
  input  logic [3:0][7:0]    scan_set,
  input  logic [4:0]         scan_context,
  input  logic [4:0]         scan_length,
  input  logic [127:0]       scan_prefix,
  output logic [3:0]         scan_taken,

  // Slice request ports
  output logic [3:0]         req_valid,
  output logic [3:0][1:0]    req_kind,
  output logic [3:0][5:0]    req_tag,
  output logic [3:0][7:0]    req_set,
  output logic [3:0][4:0]    req_length,
  output logic [3:0][127:0]  req_key,
  output logic [3:0][24:0]   req_location,
  input  logic [3:0]         req_credit,

  // Slice response ports
  input  logic [3:0]         rsp_valid,
  input  logic [3:0][1:0]    rsp_kind,
  input  logic [3:0][5:0]    rsp_tag,
  input  logic [3:0]         rsp_hit,
  input  logic [3:0]         rsp_last,
  input  logic [3:0][4:0]    rsp_length,
  input  logic [3:0][24:0]   rsp_location,
  input  logic [3:0][127:0]  rsp_key,
  output logic [3:0]         rsp_credit,

  // Merged responses
  output logic               response_valid,
  output logic [1:0]         response_slice,
  output logic [1:0]         response_kind,
  output logic [5:0]         response_tag,
  output logic               response_hit,
  output logic               response_last,
  output logic [4:0]         response_length,
  output logic [24:0]        response_location,
  output logic [127:0]       response_key,
  input  logic               list_ready,

  output logic               idle
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_FILL   = 2'd1;
  localparam logic [1:0] KIND_SCAN   = 2'd2;
  localparam logic [2:0] CREDITS     = 3'd4;

  // Staged operation
  logic         staged_valid;
  logic         staged_is_fill;
  logic [5:0]   staged_op_tag;
  logic [24:0]  staged_op_location;
  logic [127:0] staged_key;
  logic [4:0]   staged_length;
  logic [7:0]   staged_set;
  logic [1:0]   staged_slice;

  logic [3:0]       credit_return;
  logic [3:0][2:0]  credit;
  logic [3:0]       credit_available;
  logic [3:0]       send_lookup;
  logic [3:0]       send_staged;
  logic [3:0]       send_scan;
  logic [3:0]       send;

  logic [3:0]         head_valid;
  logic [3:0][1:0]    head_kind;
  logic [3:0][5:0]    head_tag;
  logic [3:0]         head_hit;
  logic [3:0]         head_last;
  logic [3:0][4:0]    head_length;
  logic [3:0][24:0]   head_location;
  logic [3:0][127:0]  head_key;
  logic [3:0]         head_eligible;
  logic [3:0]         pop;
  logic [1:0]         last_grant;
  logic               grant_found;
  logic [1:0]         grant;

  // STAGED OPERATION
  // Staging word: key, length, set, slice, CID, value size, command kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (staged_load) begin
      staged_valid <= 1'b1;
    end else if (|send_staged) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_load) begin
      staged_is_fill <= staged_fill;
      staged_op_tag <= staged_tag;
      staged_op_location <= staged_location;
      staged_key <= staged_word[127:0];
      staged_length <= staged_word[132:128];
      staged_set <= staged_word[140:133];
      staged_slice <= staged_word[142:141];
    end
  end

  assign staged_free = ~staged_valid;

  // Descriptor fields for the mapping request are not needed here
  logic unused_staged;
  assign unused_staged = ^staged_word[255:143];

  // REQUEST CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= req_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= CREDITS;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= credit[s] - 3'(send[s]) + 3'(credit_return[s]);
      end
    end
  end

  // SOURCE SELECT
  // New lookups come first, so a hit keeps its fixed latency, then fills and
  // lookups from staging, then scans. A refused new lookup is retried from
  // staging.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_available[s] = (credit[s] != 3'd0);
      send_lookup[s] = lookup_valid & (lookup_slice == 2'(s)) & credit_available[s];
      send_staged[s] = staged_valid & (staged_slice == 2'(s)) & credit_available[s] & ~send_lookup[s];
      send_scan[s] = scan_valid[s] & credit_available[s] & ~send_lookup[s] & ~send_staged[s];
      send[s] = send_lookup[s] | send_staged[s] | send_scan[s];
    end
  end

  assign lookup_reject = lookup_valid & ~credit_available[lookup_slice];
  assign scan_taken = send_scan;

  // STAGE 6 OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 4'd0;
    end else begin
      req_valid <= send;
    end
  end

  // The data registers load whatever source wins and are read by the slice
  // only with req_valid, so they need no hold.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (send_lookup[s] || !send[s]) begin
        req_kind[s] <= KIND_LOOKUP;
        req_tag[s] <= lookup_tag;
        req_set[s] <= lookup_set;
        req_length[s] <= lookup_length;
        req_key[s] <= lookup_key;
        req_location[s] <= 25'd0;
      end else if (send_staged[s]) begin
        req_kind[s] <= staged_is_fill ? KIND_FILL : KIND_LOOKUP;
        req_tag[s] <= staged_op_tag;
        req_set[s] <= staged_set;
        req_length[s] <= staged_length;
        req_key[s] <= staged_key;
        req_location[s] <= staged_op_location;
      end else begin
        req_kind[s] <= KIND_SCAN;
        req_tag[s] <= {1'b0, scan_context};
        req_set[s] <= scan_set[s];
        req_length[s] <= scan_length;
        req_key[s] <= scan_prefix;
        req_location[s] <= 25'd0;
      end
    end
  end

  // RESPONSE BUFFERS
  for (genvar s = 0; s < 4; s++) begin : g_buffer
    kve_top_response_buffer u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .rsp_valid     (rsp_valid[s]),
      .rsp_kind      (rsp_kind[s]),
      .rsp_tag       (rsp_tag[s]),
      .rsp_hit       (rsp_hit[s]),
      .rsp_last      (rsp_last[s]),
      .rsp_length    (rsp_length[s]),
      .rsp_location  (rsp_location[s]),
      .rsp_key       (rsp_key[s]),
      .rsp_credit    (rsp_credit[s]),
      .head_valid    (head_valid[s]),
      .head_kind     (head_kind[s]),
      .head_tag      (head_tag[s]),
      .head_hit      (head_hit[s]),
      .head_last     (head_last[s]),
      .head_length   (head_length[s]),
      .head_location (head_location[s]),
      .head_key      (head_key[s]),
      .pop           (pop[s])
    );
  end

  // RESPONSE ARBITER
  // Lookup and fill beats always have a taker. A scan beat waits while the
  // list iterator holds a record, which stalls only its own slice.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_eligible[s] = head_valid[s] & ((head_kind[s] != KIND_SCAN) | list_ready);
    end
  end

  always_comb begin
    grant_found = 1'b0;
    grant = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_found && head_eligible[2'(last_grant + 2'(step))]) begin
        grant_found = 1'b1;
        grant = 2'(last_grant + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (grant_found) begin
      last_grant <= grant;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s] = grant_found & (grant == 2'(s));
    end
  end

  assign response_valid = grant_found;
  assign response_slice = grant;
  assign response_kind = head_kind[grant];
  assign response_tag = head_tag[grant];
  assign response_hit = head_hit[grant];
  assign response_last = head_last[grant];
  assign response_length = head_length[grant];
  assign response_location = head_location[grant];
  assign response_key = head_key[grant];

  assign idle = ~staged_valid & ~|head_valid;

endmodule
