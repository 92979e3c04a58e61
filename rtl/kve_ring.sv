// Configuration ring node and registers, joined across the ring-to-core crossing.
module kve_ring #(
  parameter logic [6:0] RING_NODE_ID = 7'h01
) (
  input  logic       ring_clk,             // ring clock after the test clock mux
  input  logic       ring_rst_n,           // synchronized ring reset
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  input  logic       clk,
  input  logic       rst_n,                // synchronized core reset
  input  logic       command_accepted,
  input  logic       hit,
  input  logic       miss,
  input  logic       stale_response,
  input  logic       malformed_entry,
  output logic       fill_enable
);

  logic         core_active;
  logic         write_request;
  logic [2:0]   write_address;
  logic [31:0]  write_data;
  logic         write_acknowledge;
  logic         mirror_request;
  logic [130:0] mirror_data;
  logic         mirror_acknowledge;

  kve_ring_node #(.RING_NODE_ID(RING_NODE_ID)) u_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .core_active        (core_active),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_acknowledge  (write_acknowledge),
    .mirror_request     (mirror_request),
    .mirror_data        (mirror_data),
    .mirror_acknowledge (mirror_acknowledge)
  );

  kve_ring_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_acknowledge  (write_acknowledge),
    .mirror_request     (mirror_request),
    .mirror_data        (mirror_data),
    .mirror_acknowledge (mirror_acknowledge),
    .core_active        (core_active),
    .command_accepted   (command_accepted),
    .hit                (hit),
    .miss               (miss),
    .stale_response     (stale_response),
    .malformed_entry    (malformed_entry),
    .fill_enable        (fill_enable)
  );

endmodule
