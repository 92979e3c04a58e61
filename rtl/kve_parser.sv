// Command parser that assembles and screens submission entries.
module kve_parser #(
  parameter int IN_FLIGHT = 34
) (
  input  logic         clk,
  input  logic         rst_n,

  // Command stream
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         cmd_last,

  // Intake conditions
  input  logic         intake_open,       // out of reset, slices swept, no BIST request
  input  logic [6:0]   commands_ahead,    // tracker entries and hasher stages in use
  input  logic         list_waiting,      // list intake register occupied
  input  logic         list_closed,       // a list context freed

  // Decoded entry, stage 2
  output logic         entry_valid,       // store, retrieve or exist
  output logic         entry_list,
  output logic [1:0]   entry_kind,        // 1 store, 2 retrieve, 3 exist
  output logic [15:0]  entry_cid,
  output logic [4:0]   entry_length,
  output logic [127:0] entry_key,
  output logic [31:0]  entry_value_size,
  output logic [15:0]  entry_max_count,

  // Error completions
  output logic         error_valid,
  input  logic         error_take,
  output logic [15:0]  error_cid,
  output logic [7:0]   error_opcode,
  output logic [7:0]   error_status,

  // Counters and drain
  output logic         entry_counted,
  output logic         entry_malformed,
  output logic         busy
);

  localparam logic [7:0] OP_STORE    = 8'h01;
  localparam logic [7:0] OP_RETRIEVE = 8'h02;
  localparam logic [7:0] OP_LIST     = 8'h06;
  localparam logic [7:0] OP_EXIST    = 8'h14;

  localparam logic [7:0] STATUS_OPCODE  = 8'h02;
  localparam logic [7:0] STATUS_LENGTH  = 8'h03;
  localparam logic [7:0] STATUS_FRAMING = 8'h04;

  localparam int ERROR_DEPTH = 4;
  localparam int LIST_CONTEXTS = 32;

  logic         accept;
  logic [2:0]   beat_index;               // next beat of the entry, 4 once it overruns
  logic [2:0]   beat_index_next;

  logic [7:0]   raw_opcode;
  logic [15:0]  raw_cid;
  logic [7:0]   raw_length;
  logic [31:0]  raw_value_size;
  logic [15:0]  raw_max_count;
  logic [127:0] raw_key;

  logic         stage1_valid;
  logic         stage1_framing;

  logic         opcode_known;
  logic         length_legal;
  logic         malformed;
  logic [7:0]   decoded_status;
  logic [1:0]   decoded_kind;
  logic [127:0] masked_key;

  logic         error_empty;
  logic [2:0]   error_count;
  logic [31:0]  error_head;

  logic [7:0]   commands_reserved;
  logic [3:0]   errors_reserved;
  logic         tracker_room;
  logic         error_room;
  logic         list_taken;
  logic [5:0]   lists_open;               // lists taken and not yet closed
  logic         context_room;
  logic         ready_next;

  assign accept = cmd_valid & cmd_ready;

  // BEAT ASSEMBLY
  always_comb begin
    beat_index_next = beat_index;
    if (accept) begin
      if (cmd_last) begin
        beat_index_next = 3'd0;
      end else if (beat_index != 3'd4) begin
        beat_index_next = beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 3'd0;
    end else begin
      beat_index <= beat_index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat_index == 3'd0) begin
      raw_opcode <= cmd_data[7:0];
      raw_cid <= cmd_data[31:16];
      raw_length <= cmd_data[39:32];
      raw_value_size <= cmd_data[95:64];
      raw_max_count <= cmd_data[111:96];
    end
    if (accept && beat_index == 3'd2) begin
      raw_key <= cmd_data;
    end
  end

  // STAGE 1
  // The beat registers hold the entry for exactly this cycle, because the
  // next entry's first beat can arrive at its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept & cmd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && cmd_last) begin
      stage1_framing <= (beat_index != 3'd3);
    end
  end

  // DECODE
  assign opcode_known = (raw_opcode == OP_STORE) | (raw_opcode == OP_RETRIEVE) |
                        (raw_opcode == OP_LIST) | (raw_opcode == OP_EXIST);
  assign length_legal = (raw_length != 8'd0) & (raw_length <= 8'd16);
  assign malformed = stage1_framing | ~opcode_known | ~length_legal;

  always_comb begin
    if (stage1_framing) begin
      decoded_status = STATUS_FRAMING;
    end else if (!opcode_known) begin
      decoded_status = STATUS_OPCODE;
    end else begin
      decoded_status = STATUS_LENGTH;
    end
  end

  always_comb begin
    case (raw_opcode)
      OP_STORE: decoded_kind = 2'd1;
      OP_RETRIEVE: decoded_kind = 2'd2;
      default: decoded_kind = 2'd3;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      masked_key[8*i +: 8] = (8'(i) < raw_length) ? raw_key[8*i +: 8] : 8'h00;
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_list <= 1'b0;
    end else begin
      entry_valid <= stage1_valid & ~malformed & (raw_opcode != OP_LIST);
      entry_list <= stage1_valid & ~malformed & (raw_opcode == OP_LIST);
    end
  end

  // The stage 2 data registers load only for well-formed entries, which are
  // at least four cycles apart. They therefore hold an entry until the end of
  // its stage 6, where the staging write and the first dispatch read the key
  // from here, and hold a list until the iterator has written its context.
  always_ff @(posedge clk) begin
    if (stage1_valid && !malformed) begin
      entry_kind <= decoded_kind;
      entry_cid <= raw_cid;
      entry_length <= raw_length[4:0];
      entry_key <= masked_key;
      entry_value_size <= raw_value_size;
      entry_max_count <= raw_max_count;
    end
  end

  // ERROR COMPLETIONS
  kve_fifo #(
    .WIDTH (32),
    .DEPTH (ERROR_DEPTH)
  ) u_error_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (stage1_valid & malformed),
    .push_data ({decoded_status, stage1_framing ? 8'h00 : raw_opcode, raw_cid}),
    .pop       (error_take),
    .pop_data  (error_head),
    .empty     (error_empty),
    .full      (),
    .count     (error_count)
  );

  assign error_valid = ~error_empty;
  assign error_cid = error_head[15:0];
  assign error_opcode = error_head[23:16];
  assign error_status = error_head[31:24];

  // INTAKE CONTROL
  // Every entry that can still reach the tracker or the error queue holds a
  // place there before its last beat is taken, so stages 1 to 5 never stall.
  // Only a four-beat entry can need a tracker entry or a list context.
  assign commands_reserved = {1'b0, commands_ahead} + 8'(stage1_valid) + 8'(entry_valid) + 8'd1;
  assign errors_reserved = {1'b0, error_count} + 4'(stage1_valid) + 4'(accept & cmd_last) + 4'd1;
  assign tracker_room = (commands_reserved <= 8'(IN_FLIGHT));
  assign error_room = (errors_reserved <= 4'(ERROR_DEPTH));

  // A list takes its context when its last beat is taken, so a list that
  // finds all contexts held waits here and every later entry waits behind
  // it. A context freed in the last cycle is seen a cycle late.
  assign list_taken = accept & cmd_last & (beat_index == 3'd3) & (raw_opcode == OP_LIST) & length_legal;
  assign context_room = (lists_open < 6'(LIST_CONTEXTS)) | (raw_opcode != OP_LIST) | ~length_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lists_open <= 6'd0;
    end else begin
      lists_open <= lists_open + 6'(list_taken) - 6'(list_closed);
    end
  end

  assign ready_next = intake_open & error_room &
                      ((beat_index_next != 3'd3) | (tracker_room & context_room & ~list_waiting & ~entry_list));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

  // COUNTERS AND DRAIN
  assign entry_counted = stage1_valid;
  assign entry_malformed = stage1_valid & malformed;
  assign busy = stage1_valid | entry_valid | entry_list | ~error_empty;

endmodule
