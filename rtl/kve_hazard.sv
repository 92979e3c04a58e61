// Tracker of in-flight commands with the same-signature ordering check.
module kve_hazard #(
  parameter int IN_FLIGHT = 34
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_enable,

  // Allocation, stage 5
  input  logic         alloc_next_valid,    // stage 4 holds an entry
  input  logic         alloc_valid,
  input  logic [1:0]   alloc_kind,          // 1 store, 2 retrieve, 3 exist
  input  logic [15:0]  alloc_cid,           // parser stage 2, held through stage 6
  input  logic [4:0]   alloc_length,
  input  logic [127:0] alloc_key,
  input  logic [31:0]  alloc_value_size,
  input  logic [1:0]   alloc_slice,
  input  logic [7:0]   alloc_set,
  input  logic [21:0]  alloc_signature,

  // First lookup, stage 6 input
  output logic         issue_valid,
  output logic [5:0]   issue_tag,
  output logic [1:0]   issue_slice,
  output logic [7:0]   issue_set,
  output logic [4:0]   issue_length,
  output logic [127:0] issue_key,
  input  logic         issue_reject,

  // Staging SRAM port
  output logic         staging_enable,
  output logic         staging_write,
  output logic [5:0]   staging_address,
  output logic [255:0] staging_write_data,

  // Staging read result, aligned with the read data
  output logic         read_valid,
  output logic         read_to_map,
  output logic         read_fill,           // 1 fill, 0 lookup, when not to map
  output logic [5:0]   read_tag,
  output logic [24:0]  read_location,
  input  logic         dispatch_free,
  input  logic         map_free,

  // Slice responses
  input  logic         response_valid,
  input  logic [1:0]   response_kind,       // 0 lookup, 1 fill
  input  logic [5:0]   response_tag,
  input  logic         response_hit,
  input  logic [24:0]  response_location,
  input  logic         response_direct,     // hit completion taken at once
  output logic [15:0]  response_cid,
  output logic [1:0]   response_command,

  // Mapping engine
  input  logic         map_sent,
  input  logic [5:0]   map_sent_tag,
  input  logic         map_result_valid,
  input  logic [5:0]   map_result_tag,
  input  logic [1:0]   map_result_status,
  input  logic [24:0]  map_result_location,

  // Completions
  output logic         pending_valid,
  output logic [5:0]   pending_tag,
  output logic [15:0]  pending_cid,
  output logic [1:0]   pending_command,
  output logic [1:0]   pending_result,      // 0 success, 1 not found, 2 mapping error
  output logic [24:0]  pending_location,
  input  logic         pending_take,
  input  logic         completion_done,
  input  logic [5:0]   completion_done_tag,

  // Status
  output logic [6:0]   occupancy,
  output logic         empty,
  output logic         stale_response,
  output logic         hit,
  output logic         miss
);

  localparam logic [1:0] KIND_STORE = 2'd1;

  // Entry states
  localparam logic [2:0] DEPEND     = 3'd0;   // waits for older entries on its signature
  localparam logic [2:0] LOOKUP_REQ = 3'd1;   // lookup from staging
  localparam logic [2:0] SLICE_WAIT = 3'd2;   // lookup or fill at a slice
  localparam logic [2:0] MAP_REQ    = 3'd3;   // mapping request from staging
  localparam logic [2:0] MAP_QUEUED = 3'd4;   // request built, not yet taken
  localparam logic [2:0] MAP_WAIT   = 3'd5;
  localparam logic [2:0] FILL_REQ   = 3'd6;   // fill from staging
  localparam logic [2:0] FINISHED   = 3'd7;   // no slice or mapping work left

  // Completion states
  localparam logic [1:0] CPL_NONE    = 2'd0;
  localparam logic [1:0] CPL_PENDING = 2'd1;
  localparam logic [1:0] CPL_SENT    = 2'd2;  // in the completion register
  localparam logic [1:0] CPL_DONE    = 2'd3;

  localparam logic [1:0] RESULT_SUCCESS   = 2'd0;
  localparam logic [1:0] RESULT_NOT_FOUND = 2'd1;
  localparam logic [1:0] RESULT_ERROR     = 2'd2;

  // ENTRY STORAGE
  logic [IN_FLIGHT-1:0] valid;
  logic [2:0]           state [IN_FLIGHT];
  logic [1:0]           completion [IN_FLIGHT];
  logic [IN_FLIGHT-1:0] depend [IN_FLIGHT];
  logic [21:0]          signature [IN_FLIGHT];
  logic [1:0]           command [IN_FLIGHT];
  logic [15:0]          cid [IN_FLIGHT];
  logic [1:0]           result [IN_FLIGHT];
  logic [24:0]          location [IN_FLIGHT];

  logic [IN_FLIGHT-1:0] retire;
  logic [IN_FLIGHT-1:0] match;
  logic [IN_FLIGHT-1:0] blocked;
  logic [IN_FLIGHT-1:0] valid_next;
  logic [IN_FLIGHT-1:0] free_next;
  logic [IN_FLIGHT-1:0] alloc_grant;         // lowest free entry, one-hot
  logic                 alloc_pick_valid;    // copy of alloc_valid for the pick
  logic [5:0]           alloc_tag;

  logic                 stage5_valid;
  logic                 stage5_lookup;
  logic [1:0]           stage5_kind;

  logic [IN_FLIGHT-1:0] dispatch_request;
  logic [IN_FLIGHT-1:0] map_request;
  logic [IN_FLIGHT-1:0] completion_request;
  logic                 dispatch_ok;
  logic                 map_ok;
  logic                 pick_dispatch;
  logic                 pick_map;
  logic                 prefer_map;
  logic [IN_FLIGHT-1:0] dispatch_grant;
  logic [IN_FLIGHT-1:0] map_grant;
  logic [IN_FLIGHT-1:0] pending_grant;
  logic [5:0]           dispatch_choice;
  logic [5:0]           map_choice;
  logic [5:0]           read_choice;
  logic [IN_FLIGHT-1:0] above_dispatch;      // entries after the last grant
  logic [IN_FLIGHT-1:0] above_map;
  logic [IN_FLIGHT-1:0] above_completion;
  logic                 hit_queued;          // registered hit waits for the builder
  logic [5:0]           hit_tag;
  logic [24:0]          hit_location;
  logic                 map_result_match;
  logic [1:0]           map_result_command;
  logic [1:0]           map_outcome;

  logic [7:0]           valid_count;

  // Bits above the lowest set bit, by a prefix OR of logarithmic depth
  function automatic logic [IN_FLIGHT-1:0] above_lowest(input logic [IN_FLIGHT-1:0] request);
    logic [IN_FLIGHT-1:0] above;
    above = request << 1;
    for (int shift = 1; shift < IN_FLIGHT; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  function automatic logic [IN_FLIGHT-1:0] lowest(input logic [IN_FLIGHT-1:0] request);
    return request & ~above_lowest(request);
  endfunction

  // Lowest request above the last grant, else the lowest overall
  function automatic logic [IN_FLIGHT-1:0] round_robin(input logic [IN_FLIGHT-1:0] request,
                                                       input logic [IN_FLIGHT-1:0] above);
    logic [IN_FLIGHT-1:0] masked;
    masked = request & above;
    return (|masked) ? lowest(masked) : lowest(request);
  endfunction

  // Mask of the entries above that grant, from the same prefix ORs
  function automatic logic [IN_FLIGHT-1:0] round_robin_above(input logic [IN_FLIGHT-1:0] request,
                                                             input logic [IN_FLIGHT-1:0] above);
    logic [IN_FLIGHT-1:0] masked;
    masked = request & above;
    return (|masked) ? above_lowest(masked) : above_lowest(request);
  endfunction

  // Index of the lowest request, by a tree of 2:1 choices, for the staging
  // address and the tags, which would otherwise wait for the one-hot grant
  function automatic logic [5:0] first_index(input logic [IN_FLIGHT-1:0] request);
    logic [63:0]      found;
    logic [63:0][5:0] index;
    found = 64'(request);
    for (int i = 0; i < 64; i++) begin
      index[i] = 6'(i);
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        index[i] = found[i] ? index[i] : index[i + span];
        found[i] = found[i] | found[i + span];
      end
    end
    return index[0];
  endfunction

  function automatic logic [5:0] round_robin_index(input logic [IN_FLIGHT-1:0] request,
                                                   input logic [IN_FLIGHT-1:0] above);
    logic [IN_FLIGHT-1:0] masked;
    masked = request & above;
    return (|masked) ? first_index(masked) : first_index(request);
  endfunction

  function automatic logic [5:0] encode(input logic [IN_FLIGHT-1:0] grant);
    logic [5:0] tag;
    tag = 6'd0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      tag = tag | (6'(i) & {6{grant[i]}});
    end
    return tag;
  endfunction

  // RETIREMENT
  always_comb begin
    for (int i = 0; i < IN_FLIGHT; i++) begin
      retire[i] = valid[i] & (state[i] == FINISHED) & (completion[i] == CPL_DONE);
      blocked[i] = |depend[i];
    end
  end

  // SIGNATURE CHECK AND ALLOCATION
  // An entry that retires in this cycle is left out of the match, so the new
  // entry never waits for a retirement it cannot see.
  always_comb begin
    for (int i = 0; i < IN_FLIGHT; i++) begin
      match[i] = valid[i] & ~retire[i] & (signature[i] == alloc_signature);
    end
  end

  // The lowest free entry is found a cycle ahead from the next valid bits,
  // so allocation starts from a register and not from a priority search.
  // The pick reads its own copy of alloc_valid, away from the entry enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pick_valid <= 1'b0;
    end else begin
      alloc_pick_valid <= alloc_next_valid;
    end
  end

  assign valid_next = (valid & ~retire) | (alloc_pick_valid ? alloc_grant : '0);
  assign free_next = lowest(~valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_grant <= IN_FLIGHT'(1);
      alloc_tag <= 6'd0;
    end else begin
      alloc_grant <= free_next;
      alloc_tag <= encode(free_next);
    end
  end

  // STAGE 5 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_lookup <= 1'b0;
    end else begin
      stage5_valid <= alloc_valid;
      stage5_lookup <= alloc_valid & (alloc_kind != KIND_STORE) & ~|match;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= alloc_tag;
    issue_slice <= alloc_slice;
    issue_set <= alloc_set;
    stage5_kind <= alloc_kind;
  end

  // Key, length, CID and value size stay in the parser's stage 2 register
  // until the end of stage 6, so they are not copied here.
  assign issue_valid = stage5_lookup;
  assign issue_length = alloc_length;
  assign issue_key = alloc_key;

  // STAGING SCHEDULER
  // The staging write of the stage 5 register always has the port. Reads
  // start only when their consumer has room for the data one cycle later.
  always_comb begin
    for (int i = 0; i < IN_FLIGHT; i++) begin
      dispatch_request[i] = valid[i] & ((state[i] == LOOKUP_REQ) | (state[i] == FILL_REQ));
      map_request[i] = valid[i] & (state[i] == MAP_REQ);
      completion_request[i] = valid[i] & (completion[i] == CPL_PENDING);
    end
  end

  assign dispatch_ok = dispatch_free & ~(read_valid & ~read_to_map);
  assign map_ok = map_free & ~(read_valid & read_to_map);
  assign pick_dispatch = ~stage5_valid & dispatch_ok & |dispatch_request & (~prefer_map | ~map_ok | ~|map_request);
  assign pick_map = ~stage5_valid & map_ok & |map_request & ~pick_dispatch;
  assign dispatch_grant = round_robin(dispatch_request, above_dispatch);
  assign map_grant = round_robin(map_request, above_map);
  assign dispatch_choice = round_robin_index(dispatch_request, above_dispatch);
  assign map_choice = round_robin_index(map_request, above_map);
  assign read_choice = pick_map ? map_choice : dispatch_choice;

  // The fill flag and location are looked up a cycle after the pick, from
  // the registered tag, to keep them off the arbitration path. Only a fill
  // is read after the completion has been set up.
  always_comb begin
    read_fill = 1'b0;
    read_location = 25'd0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      if (read_tag == 6'(i)) begin
        read_fill = (completion[i] != CPL_NONE);
        read_location = location[i];
      end
    end
  end

  assign staging_enable = stage5_valid | pick_dispatch | pick_map;
  assign staging_write = stage5_valid;
  assign staging_address = stage5_valid ? issue_tag : read_choice;
  assign staging_write_data = {63'd0, stage5_kind, alloc_value_size, alloc_cid,
                               issue_slice, issue_set, alloc_length, alloc_key};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      prefer_map <= 1'b0;
      above_dispatch <= '0;
      above_map <= '0;
    end else begin
      read_valid <= pick_dispatch | pick_map;
      if (pick_dispatch) begin
        prefer_map <= 1'b1;
        above_dispatch <= round_robin_above(dispatch_request, above_dispatch);
      end
      if (pick_map) begin
        prefer_map <= 1'b0;
        above_map <= round_robin_above(map_request, above_map);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_to_map <= pick_map;
    read_tag <= read_choice;
  end

  // MAPPING RESULT
  always_comb begin
    map_result_match = 1'b0;
    map_result_command = 2'd0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      if (map_result_tag == 6'(i)) begin
        map_result_match = valid[i] & (state[i] == MAP_WAIT);
        map_result_command = command[i];
      end
    end
  end

  always_comb begin
    if (map_result_command == KIND_STORE) begin
      map_outcome = (map_result_status == 2'd0) ? RESULT_SUCCESS : RESULT_ERROR;
    end else begin
      case (map_result_status)
        2'd0: map_outcome = RESULT_SUCCESS;
        2'd1: map_outcome = RESULT_NOT_FOUND;
        default: map_outcome = RESULT_ERROR;
      endcase
    end
  end

  assign stale_response = map_result_valid & ~map_result_match;

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int i = 0; i < IN_FLIGHT; i++) begin
        state[i] <= FINISHED;
        completion[i] <= CPL_NONE;
      end
    end else begin
      for (int i = 0; i < IN_FLIGHT; i++) begin
        // A new entry starts in DEPEND, so the signature check reaches only
        // the dependency vector and the stage 5 register. A retrieve or
        // exist sent from the pipeline moves on to SLICE_WAIT a cycle later,
        // and any other entry leaves DEPEND once its vector is empty.
        if (alloc_valid && alloc_grant[i]) begin
          valid[i] <= 1'b1;
          completion[i] <= CPL_NONE;
          state[i] <= DEPEND;
        end else if (valid[i]) begin
          if (retire[i]) begin
            valid[i] <= 1'b0;
          end

          case (state[i])
            DEPEND: begin
              if (stage5_lookup && issue_tag == 6'(i)) begin
                state[i] <= issue_reject ? LOOKUP_REQ : SLICE_WAIT;
              end else if (!blocked[i]) begin
                state[i] <= (command[i] == KIND_STORE) ? MAP_REQ : LOOKUP_REQ;
              end
            end
            LOOKUP_REQ, FILL_REQ: begin
              if (pick_dispatch && dispatch_grant[i]) begin
                state[i] <= SLICE_WAIT;
              end
            end
            MAP_REQ: begin
              if (pick_map && map_grant[i]) begin
                state[i] <= MAP_QUEUED;
              end
            end
            MAP_QUEUED: begin
              if (map_sent && map_sent_tag == 6'(i)) begin
                state[i] <= MAP_WAIT;
              end
            end
            MAP_WAIT: begin
              if (map_result_valid && map_result_tag == 6'(i)) begin
                // A store fills even with FILL_ENABLE clear, or a cached copy would keep its old location
                state[i] <= (map_outcome == RESULT_SUCCESS && (fill_enable || command[i] == KIND_STORE)) ? FILL_REQ : FINISHED;
                completion[i] <= CPL_PENDING;
              end
            end
            SLICE_WAIT: begin
              if (response_valid && response_tag == 6'(i)) begin
                if (response_kind != 2'd0 || response_hit) begin
                  state[i] <= FINISHED;
                end else begin
                  state[i] <= MAP_REQ;
                end
                if (response_kind == 2'd0 && response_hit && response_direct) begin
                  completion[i] <= CPL_SENT;
                end
              end
            end
            default: ;
          endcase

          if (hit && hit_queued && hit_tag == 6'(i)) begin
            completion[i] <= CPL_PENDING;
          end
          if (pending_take && pending_grant[i]) begin
            completion[i] <= CPL_SENT;
          end
          if (completion_done && completion_done_tag == 6'(i)) begin
            completion[i] <= CPL_DONE;
          end
        end
      end
    end
  end

  // ENTRY DATA
  always_ff @(posedge clk) begin
    for (int i = 0; i < IN_FLIGHT; i++) begin
      if (alloc_valid && alloc_grant[i]) begin
        signature[i] <= alloc_signature;
        command[i] <= alloc_kind;
        cid[i] <= alloc_cid;
        depend[i] <= match;
      end else begin
        depend[i] <= depend[i] & ~retire;
      end

      if (hit && hit_tag == 6'(i)) begin
        result[i] <= RESULT_SUCCESS;
        location[i] <= hit_location;
      end else if (map_result_valid && map_result_match && map_result_tag == 6'(i)) begin
        result[i] <= map_outcome;
        location[i] <= map_result_location;
      end
    end
  end

  // COMPLETION SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_completion <= '0;
    end else if (pending_take) begin
      above_completion <= round_robin_above(completion_request, above_completion);
    end
  end

  // The one-hot grant selects the entry fields by AND-OR, without a decode
  assign pending_valid = |completion_request;
  assign pending_grant = round_robin(completion_request, above_completion);
  assign pending_tag = round_robin_index(completion_request, above_completion);
  always_comb begin
    pending_cid = 16'd0;
    pending_command = 2'd0;
    pending_result = 2'd0;
    pending_location = 25'd0;
    response_cid = 16'd0;
    response_command = 2'd0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      pending_cid = pending_cid | (cid[i] & {16{pending_grant[i]}});
      pending_command = pending_command | (command[i] & {2{pending_grant[i]}});
      pending_result = pending_result | (result[i] & {2{pending_grant[i]}});
      pending_location = pending_location | (location[i] & {25{pending_grant[i]}});
      if (response_tag == 6'(i)) begin
        response_cid = cid[i];
        response_command = command[i];
      end
    end
  end

  // STATUS
  always_comb begin
    valid_count = 8'd0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      valid_count = valid_count + 8'(valid[i]);
    end
  end

  assign occupancy = valid_count[6:0];
  assign empty = ~|valid;
  // HIT CAPTURE
  // A lookup hit writes its location a cycle after the arbiter, from this
  // register, because the 32 location words are too wide a load for the
  // arbiter path. A hit that the builder cannot take at once turns pending
  // in the same cycle, so its completion never reads a stale location.
  always_ff @(posedge clk) begin
    hit_queued <= ~response_direct;
    hit_tag <= response_tag;
    hit_location <= response_location;
  end

  // The counters take the events a cycle late, off the response arbiter path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
      miss <= 1'b0;
    end else begin
      hit <= response_valid & (response_kind == 2'd0) & response_hit;
      miss <= response_valid & (response_kind == 2'd0) & ~response_hit;
    end
  end

endmodule
