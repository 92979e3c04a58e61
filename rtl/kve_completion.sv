// Completion builder that owns the completion stream.
module kve_completion (
  input  logic         clk,
  input  logic         rst_n,

  // Completion stream
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         cpl_last,

  // Lookup hit from the response arbiter
  input  logic         direct_valid,
  input  logic [5:0]   direct_tag,
  input  logic [15:0]  direct_cid,
  input  logic [1:0]   direct_command,
  input  logic [24:0]  direct_location,
  output logic         direct_taken,

  // Tracker completions
  input  logic         pending_valid,
  input  logic [5:0]   pending_tag,
  input  logic [15:0]  pending_cid,
  input  logic [1:0]   pending_command,
  input  logic [1:0]   pending_result,
  input  logic [24:0]  pending_location,
  output logic         pending_take,

  // Error completions
  input  logic         error_valid,
  input  logic [15:0]  error_cid,
  input  logic [7:0]   error_opcode,
  input  logic [7:0]   error_status,
  output logic         error_take,

  // List records and closing completions
  input  logic         list_valid,
  input  logic         list_record,
  input  logic [15:0]  list_cid,
  input  logic [4:0]   list_length,
  input  logic [24:0]  list_location,
  input  logic [127:0] list_key,
  input  logic [15:0]  list_count,
  output logic         list_pop,

  // Tracker completion accepted by the host
  output logic         done_valid,
  output logic [5:0]   done_tag,

  output logic         idle
);

  localparam logic [7:0] OP_STORE    = 8'h01;
  localparam logic [7:0] OP_RETRIEVE = 8'h02;
  localparam logic [7:0] OP_LIST     = 8'h06;
  localparam logic [7:0] OP_EXIST    = 8'h14;

  localparam logic [7:0] TYPE_COMPLETION = 8'h00;
  localparam logic [7:0] TYPE_RECORD     = 8'h01;

  localparam logic [1:0] SOURCE_TRACKER = 2'd0;
  localparam logic [1:0] SOURCE_ERROR   = 2'd1;
  localparam logic [1:0] SOURCE_LIST    = 2'd2;

  logic         load;
  logic         key_beat_due;             // second beat of a list record
  logic         out_tracker;
  logic [5:0]   out_tag;
  logic [1:0]   last_source;
  logic [2:0]   source_valid;
  logic         source_found;
  logic [1:0]   source;
  logic         take_tracker;
  logic         take_error;
  logic         take_list;
  logic [127:0] beat;
  logic         beat_last;
  logic [7:0]   pending_status;

  function automatic logic [7:0] opcode_of(input logic [1:0] command);
    case (command)
      2'd1: return OP_STORE;
      2'd2: return OP_RETRIEVE;
      default: return OP_EXIST;
    endcase
  endfunction

  function automatic logic [127:0] completion_beat(input logic [7:0] beat_type, input logic [7:0] length,
                                                   input logic [15:0] count, input logic [24:0] location,
                                                   input logic [7:0] opcode, input logic [7:0] status,
                                                   input logic [15:0] cid);
    return {beat_type, 16'd0, length, 16'd0, count, 7'd0, location, opcode, status, cid};
  endfunction

  // SOURCE SELECT
  // A record's key beat follows its header at once, and a lookup hit comes
  // next so its latency stays fixed. The other sources take turns.
  assign load = ~cpl_valid | cpl_ready;
  assign source_valid = {list_valid, error_valid, pending_valid};

  always_comb begin
    source_found = |source_valid;
    case (last_source)
      SOURCE_TRACKER: source = source_valid[1] ? SOURCE_ERROR : (source_valid[2] ? SOURCE_LIST : SOURCE_TRACKER);
      SOURCE_ERROR: source = source_valid[2] ? SOURCE_LIST : (source_valid[0] ? SOURCE_TRACKER : SOURCE_ERROR);
      default: source = source_valid[0] ? SOURCE_TRACKER : (source_valid[1] ? SOURCE_ERROR : SOURCE_LIST);
    endcase
  end

  assign direct_taken = load & ~key_beat_due & direct_valid;
  assign take_tracker = load & ~key_beat_due & ~direct_valid & source_found & (source == SOURCE_TRACKER);
  assign take_error = load & ~key_beat_due & ~direct_valid & source_found & (source == SOURCE_ERROR);
  assign take_list = load & ~key_beat_due & ~direct_valid & source_found & (source == SOURCE_LIST);

  assign pending_take = take_tracker;
  assign error_take = take_error;
  assign list_pop = (load & key_beat_due) | (take_list & ~list_record);

  always_comb begin
    case (pending_result)
      2'd0: pending_status = 8'h00;
      2'd1: pending_status = 8'h01;
      default: pending_status = 8'h05;
    endcase
  end

  // BEAT FORMAT
  // The beat is built as if the register loads, so cpl_ready only reaches
  // the load enables and not the source select.
  always_comb begin
    beat = list_key;
    beat_last = 1'b1;
    if (!key_beat_due) begin
      if (direct_valid) begin
        beat = completion_beat(TYPE_COMPLETION, 8'd0, 16'd0, direct_location, opcode_of(direct_command),
                               8'h00, direct_cid);
      end else if (source_found && source == SOURCE_TRACKER) begin
        beat = completion_beat(TYPE_COMPLETION, 8'd0, 16'd0,
                               (pending_result == 2'd0) ? pending_location : 25'd0,
                               opcode_of(pending_command), pending_status, pending_cid);
      end else if (source_found && source == SOURCE_ERROR) begin
        beat = completion_beat(TYPE_COMPLETION, 8'd0, 16'd0, 25'd0, error_opcode, error_status, error_cid);
      end else if (list_record) begin
        beat = completion_beat(TYPE_RECORD, {3'd0, list_length}, 16'd0, list_location, OP_LIST, 8'h00,
                               list_cid);
        beat_last = 1'b0;
      end else begin
        beat = completion_beat(TYPE_COMPLETION, 8'd0, list_count, 25'd0, OP_LIST, 8'h00, list_cid);
      end
    end
  end

  // STAGE 13 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_last <= 1'b0;
      key_beat_due <= 1'b0;
      last_source <= SOURCE_LIST;
      out_tracker <= 1'b0;
    end else if (load) begin
      cpl_valid <= key_beat_due | direct_valid | source_found;
      // cpl_last is low with no beat, so that it is known whenever cpl_valid
      // is, even where the fields of the next beat are still unknown after reset.
      cpl_last <= beat_last & (key_beat_due | direct_valid | source_found);
      key_beat_due <= take_list & list_record;
      out_tracker <= ~key_beat_due & (direct_valid | take_tracker);
      if (take_tracker || take_error || take_list) begin
        last_source <= source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cpl_data <= beat;
      out_tag <= direct_valid ? direct_tag : pending_tag;
    end
  end

  assign done_valid = cpl_valid & cpl_ready & out_tracker;
  assign done_tag = out_tag;
  assign idle = ~cpl_valid & ~key_beat_due;

endmodule
