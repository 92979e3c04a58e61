// Mapping engine request builder and response capture.
module kve_map_if (
  input  logic         clk,
  input  logic         rst_n,

  // Staging read for a request
  input  logic         request_load,
  input  logic [5:0]   request_tag,
  input  logic [255:0] staged_word,
  output logic         request_free,

  // Mapping request stream
  output logic         map_req_valid,
  input  logic         map_req_ready,
  output logic [191:0] map_req_data,
  output logic         sent,
  output logic [5:0]   sent_tag,

  // Mapping response stream
  input  logic         response_enable,     // register: out of reset and no BIST run
  input  logic         map_rsp_valid,
  output logic         map_rsp_ready,
  input  logic [63:0]  map_rsp_data,
  output logic         result_valid,
  output logic [5:0]   result_tag,
  output logic [1:0]   result_status,
  output logic [24:0]  result_location,

  output logic         idle
);

  localparam logic [1:0] KIND_STORE = 2'd1;

  logic [127:0] key;
  logic [4:0]   length;
  logic [15:0]  cid;
  logic [31:0]  value_size;
  logic [1:0]   command;
  logic         store;

  // REQUEST BUILDER
  assign key = staged_word[127:0];
  assign length = staged_word[132:128];
  assign cid = staged_word[158:143];
  assign value_size = staged_word[190:159];
  assign command = staged_word[192:191];
  assign store = (command == KIND_STORE);

  // The tracker starts a staging read only while this register is free, and
  // no other read is on its way here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req_valid <= 1'b0;
    end else if (request_load) begin
      map_req_valid <= 1'b1;
    end else if (sent) begin
      map_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      map_req_data <= {store ? value_size : 32'd0, cid, store ? 2'd1 : 2'd0, request_tag, 3'd0, length, key};
    end
  end

  assign sent = map_req_valid & map_req_ready;
  assign sent_tag = map_req_data[141:136];
  assign request_free = ~map_req_valid;

  // RESPONSE CAPTURE
  assign map_rsp_ready = response_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= map_rsp_valid & map_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= map_rsp_data[5:0];
    result_status <= map_rsp_data[7:6];
    result_location <= map_rsp_data[32:8];
  end

  assign idle = ~map_req_valid & ~result_valid;

  logic unused_fields;
  assign unused_fields = ^{staged_word[255:193], staged_word[142:133], map_rsp_data[63:33]};

endmodule
