// Core-side BIST sequencing and the core ends of the TAP crossings.
module kve_test_ctrl (
  input  logic        clk,
  input  logic        rst_n,                // synchronized core reset
  input  logic        bist_request,         // from the TAP, asynchronous
  output logic        bist_acknowledge,
  output logic        status_request,
  output logic [31:0] status_data,
  input  logic        status_acknowledge,   // from the TAP, asynchronous
  output logic        drain_request,
  input  logic        drained,
  output logic        bist_active,
  output logic        bist_running,
  output logic        mbist_start,
  input  logic [3:0]  slice_mbist_done,
  input  logic [19:0] slice_mbist_fail,     // slice s in bits 5s+4:5s
  input  logic        top_mbist_done,
  input  logic [1:0]  top_mbist_fail,       // staging, then list contexts
  input  logic        slices_ready
);

  // Drained and done are trusted only after this many cycles, to cover the registered paths to and from the slices.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    RUN   = 2'd2
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  settle_count;
  logic        settled;
  logic        bist_request_synced;
  logic        request_seen_low;
  logic        bist_accept;
  logic        all_done;
  logic        status_done;
  logic        status_pass;
  logic [21:0] status_fail;
  logic [31:0] status_value;
  logic        status_acknowledge_synced;

  // BIST REQUEST CROSSING
  // The synchronizer is not reset. A request still high when rst_n releases is then seen at once and acknowledged without effect.
  kve_sync #(.WIDTH(1)) u_bist_request_sync (
    .clock    (clk),
    .reset_n  (1'b1),
    .data_in  (bist_request),
    .data_out (bist_request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_acknowledge <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      bist_acknowledge <= bist_request_synced;
      if (!bist_request_synced)
        request_seen_low <= 1'b1;
    end
  end

  assign bist_accept = bist_request_synced && !bist_acknowledge && request_seen_low && state == IDLE;

  // SEQUENCER
  assign settled  = settle_count == SETTLE_CYCLES;
  assign all_done = &slice_mbist_done && top_mbist_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= 3'd0;
      mbist_start  <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      if (!settled)
        settle_count <= settle_count + 3'd1;
      case (state)
        IDLE: begin
          settle_count <= 3'd0;
          if (bist_accept)
            state <= DRAIN;
        end
        DRAIN: begin
          if (settled && drained) begin
            state        <= RUN;
            settle_count <= 3'd0;
            mbist_start  <= 1'b1;
          end
        end
        RUN: begin
          if (settled && all_done && slices_ready)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign drain_request = state == DRAIN;
  assign bist_running  = state == RUN;
  assign bist_active   = state != IDLE;

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= 22'b0;
    end else if (bist_accept) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= 22'b0;
    end else if (state == RUN && settled && all_done && slices_ready) begin
      status_done <= 1'b1;
      status_pass <= ~|{top_mbist_fail, slice_mbist_fail};
      status_fail <= {top_mbist_fail, slice_mbist_fail};
    end
  end

  assign status_value = {6'b0, status_fail, status_pass, status_done, state == RUN, state == DRAIN};

  // STATUS CROSSING
  kve_sync #(.WIDTH(1)) u_status_acknowledge_sync (
    .clock    (clk),
    .reset_n  (1'b1),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  // The status is sent again after every handshake to bound its age and to refill the shadow after trst_n.
  always_ff @(posedge clk) begin
    if (!rst_n)
      status_request <= 1'b0;
    else
      status_request <= !status_acknowledge_synced;
  end

  // The held value is not reset, to keep it stable while the TAP may still sample it. A reset drops the request
  // without waiting for the acknowledge, so the value is also held while rst_n is low.
  always_ff @(posedge clk) begin
    if (rst_n && !status_request && !status_acknowledge_synced)
      status_data <= status_value;
  end

endmodule
