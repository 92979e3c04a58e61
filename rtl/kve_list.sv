// List iterator that walks the cache sets for up to 32 list contexts.
module kve_list (
  input  logic               clk,
  input  logic               rst_n,

  // New list, stage 2; the parser holds the fields until the context is written
  input  logic               entry_list,
  input  logic [15:0]        entry_cid,
  input  logic [4:0]         entry_length,
  input  logic [127:0]       entry_key,
  input  logic [15:0]        entry_max_count,
  output logic               list_waiting,
  output logic               list_closed,       // context freed

  // List context SRAM port
  output logic               context_enable,
  output logic               context_write,
  output logic [6:0]         context_address,
  output logic [63:0]        context_write_data,
  input  logic [63:0]        context_read_data,

  // Scan requests
  output logic [3:0]         scan_valid,
  output logic [3:0][7:0]    scan_set,
  output logic [4:0]         scan_context,
  output logic [4:0]         scan_length,
  output logic [127:0]       scan_prefix,
  input  logic [3:0]         scan_taken,

  // Scan responses
  input  logic               response_valid,
  input  logic [1:0]         response_slice,
  input  logic               response_hit,
  input  logic               response_last,
  input  logic [4:0]         response_length,
  input  logic [24:0]        response_location,
  input  logic [127:0]       response_key,
  output logic               list_ready,

  // Records and closing completions
  output logic               out_valid,
  output logic               out_record,
  output logic [15:0]        out_cid,
  output logic [4:0]         out_length,
  output logic [24:0]        out_location,
  output logic [127:0]       out_key,
  output logic [15:0]        out_count,
  input  logic               out_pop,

  output logic               idle
);

  localparam int CONTEXTS = 32;
  localparam logic [8:0] BURST_SETS = 9'd64;      // sets per slice in one burst
  localparam logic [8:0] WALK_END = 9'd256;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] LOAD  = 3'd1;
  localparam logic [2:0] WALK  = 3'd2;
  localparam logic [2:0] SAVE  = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;

  // Context words: prefix low, prefix high, {length, maximum, CID}, {position, count}
  logic [CONTEXTS-1:0] busy;

  logic         intake_valid;
  logic         intake_writing;
  logic [4:0]   intake_context;
  logic [1:0]   intake_word;
  logic [CONTEXTS-1:0] claimed;
  logic         free_found;
  logic [4:0]   free_context;
  logic         intake_start;
  logic [63:0]  intake_data;

  logic [2:0]   state;
  logic [4:0]   current;
  logic [CONTEXTS-1:0] above_served;      // contexts after the last one served
  logic [CONTEXTS-1:0] busy_above;
  logic [CONTEXTS-1:0] next_grant;
  logic         next_found;
  logic [4:0]   next_context;
  logic [2:0]   load_issued;
  logic         load_pending;
  logic [1:0]   load_word;
  logic         port_free;
  logic         load_read;
  logic         save_write;

  logic [127:0] prefix;
  logic [4:0]   length;
  logic [15:0]  cid;
  logic [15:0]  max_count;
  logic [15:0]  count;
  logic [8:0]   burst_end;
  logic [3:0][8:0] next_set;
  logic [3:0]   outstanding;
  logic         stop;
  logic [3:0]   slice_done;
  logic         record_accept;
  logic [8:0]   loaded_position;
  logic [15:0]  loaded_count;
  logic         loaded_finished;

  // INTAKE
  // A new list is written to a free context one word per cycle, and the
  // context joins the walk rotation only once all four words are in place.
  // Intake stays closed until then, which keeps the parser's fields stable.
  // The parser takes a list only while fewer than 32 are open, so a free
  // context is always found, at most a few cycles after a close. It is found
  // a cycle ahead, with the one being written counted as taken.
  always_comb begin
    claimed = busy;
    if (intake_writing) begin
      claimed[intake_context] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b0;
    end else begin
      free_found <= ~&claimed;
    end
  end

  always_ff @(posedge clk) begin
    free_context <= 5'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!claimed[c]) begin
        free_context <= 5'(c);
      end
    end
  end

  assign intake_start = intake_valid & ~intake_writing & free_found;
  assign list_waiting = intake_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_writing <= 1'b0;
      intake_word <= 2'd0;
    end else begin
      if (entry_list) begin
        intake_valid <= 1'b1;
      end
      if (intake_start) begin
        intake_writing <= 1'b1;
        intake_word <= 2'd0;
      end else if (intake_writing) begin
        intake_word <= intake_word + 2'd1;
        if (intake_word == 2'd3) begin
          intake_writing <= 1'b0;
          intake_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_start) begin
      intake_context <= free_context;
    end
  end

  always_comb begin
    case (intake_word)
      2'd0: intake_data = entry_key[63:0];
      2'd1: intake_data = entry_key[127:64];
      2'd2: intake_data = {27'd0, entry_length, entry_max_count, entry_cid};
      default: intake_data = 64'd0;
    endcase
  end

  // CONTEXT PORT
  // Intake writes take the port first; a burst start or end waits a cycle.
  assign port_free = ~intake_writing;
  assign load_read = (state == LOAD) & (load_issued != 3'd4) & port_free;
  assign save_write = (state == SAVE) & port_free;

  assign context_enable = intake_writing | load_read | save_write;
  assign context_write = intake_writing | save_write;
  always_comb begin
    if (intake_writing) begin
      context_address = {intake_context, intake_word};
      context_write_data = intake_data;
    end else if (save_write) begin
      context_address = {current, 2'd3};
      context_write_data = {39'd0, burst_end, count};
    end else begin
      context_address = {current, load_issued[1:0]};
      context_write_data = 64'd0;
    end
  end

  // BURST CONTROL
  // Round robin from a mask of the contexts above the last one served, with
  // prefix ORs of logarithmic depth in place of a rotating search.
  function automatic logic [CONTEXTS-1:0] above_lowest(input logic [CONTEXTS-1:0] request);
    logic [CONTEXTS-1:0] above;
    above = request << 1;
    for (int shift = 1; shift < CONTEXTS; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  assign busy_above = busy & above_served;
  assign next_found = |busy;
  assign next_grant = (|busy_above) ? (busy_above & ~above_lowest(busy_above)) : (busy & ~above_lowest(busy));

  always_comb begin
    next_context = 5'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      next_context = next_context | (5'(c) & {5{next_grant[c]}});
    end
  end

  assign loaded_count = context_read_data[15:0];
  assign loaded_position = context_read_data[24:16];
  assign loaded_finished = (loaded_count >= max_count) | (loaded_position == WALK_END);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_done[s] = ((next_set[s] == burst_end) | stop) & ~outstanding[s];
    end
  end

  assign stop = (count >= max_count);
  assign record_accept = response_valid & response_hit & ~stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= '0;
      above_served <= '0;
      load_issued <= 3'd0;
      load_pending <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      load_pending <= load_read;
      if (intake_writing && intake_word == 2'd3) begin
        busy[intake_context] <= 1'b1;
      end

      for (int s = 0; s < 4; s++) begin
        if (scan_taken[s]) begin
          outstanding[s] <= 1'b1;
        end else if (response_valid && response_last && response_slice == 2'(s)) begin
          outstanding[s] <= 1'b0;
        end
      end

      case (state)
        IDLE: begin
          if (next_found) begin
            state <= LOAD;
            current <= next_context;
            above_served <= (|busy_above) ? above_lowest(busy_above) : above_lowest(busy);
            load_issued <= 3'd0;
          end
        end
        LOAD: begin
          if (load_read) begin
            load_issued <= load_issued + 3'd1;
          end
          if (load_pending && load_word == 2'd3) begin
            state <= loaded_finished ? CLOSE : WALK;
          end
        end
        WALK: begin
          if (&slice_done) begin
            state <= (stop || burst_end == WALK_END) ? CLOSE : SAVE;
          end
        end
        SAVE: begin
          if (save_write) begin
            state <= IDLE;
          end
        end
        CLOSE: begin
          if (!out_valid) begin
            state <= IDLE;
            busy[current] <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // WORKING CONTEXT
  always_ff @(posedge clk) begin
    if (load_read) begin
      load_word <= load_issued[1:0];
    end
    if (load_pending) begin
      case (load_word)
        2'd0: prefix[63:0] <= context_read_data;
        2'd1: prefix[127:64] <= context_read_data;
        2'd2: begin
          cid <= context_read_data[15:0];
          max_count <= context_read_data[31:16];
          length <= context_read_data[36:32];
        end
        default: begin
          count <= loaded_count;
          burst_end <= (loaded_position + BURST_SETS > WALK_END) ? WALK_END : loaded_position + BURST_SETS;
          for (int s = 0; s < 4; s++) begin
            next_set[s] <= loaded_position;
          end
        end
      endcase
    end else begin
      if (record_accept) begin
        count <= count + 16'd1;
      end
      for (int s = 0; s < 4; s++) begin
        if (scan_taken[s]) begin
          next_set[s] <= next_set[s] + 9'd1;
        end
      end
    end
  end

  // SCAN REQUESTS
  // One scan per slice is outstanding at a time, so the response buffer of a
  // slice never holds more than four matched keys.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      scan_valid[s] = (state == WALK) & ~stop & (next_set[s] != burst_end) & ~outstanding[s];
      scan_set[s] = next_set[s][7:0];
    end
  end

  assign scan_context = current;
  assign scan_length = length;
  assign scan_prefix = prefix;

  // RECORD OUTPUT
  assign list_ready = ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (record_accept || (state == CLOSE && !out_valid)) begin
      out_valid <= 1'b1;
    end else if (out_pop) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_accept) begin
      out_record <= 1'b1;
      out_length <= response_length;
      out_location <= response_location;
      out_key <= response_key;
    end else if (state == CLOSE && !out_valid) begin
      out_record <= 1'b0;
      out_count <= count;
    end
    if (record_accept || (state == CLOSE && !out_valid)) begin
      out_cid <= cid;
    end
  end

  assign list_closed = (state == CLOSE) & ~out_valid;

  assign idle = ~|busy & ~intake_valid & ~out_valid & (state == IDLE);

endmodule
