// March C- controller that tests a group of single-port SRAMs in parallel.
module kve_mbist #(
  parameter int NUM = 5,
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128,
  parameter logic [NUM*16-1:0] DEPTHS = {NUM{16'd256}},  // words per macro
  parameter logic [NUM*16-1:0] WIDTHS = {NUM{16'd128}}   // bits per macro
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  output logic                      busy,
  output logic                      done,
  output logic [NUM-1:0]            fail,
  output logic [NUM-1:0]            mem_ce,
  output logic                      mem_we,
  output logic [ADDR_WIDTH-1:0]     mem_addr,
  output logic                      mem_pattern,  // write data, every bit
  input  logic [NUM*DATA_WIDTH-1:0] rd_data
);

  // March C- elements, each over every address:
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_WIDTH-1:0] TOP_ADDRESS = '1;

  logic                  running;
  logic                  tail;
  logic [2:0]            element;
  logic                  second;
  logic [ADDR_WIDTH-1:0] address;
  logic [NUM-1:0]        check;
  logic                  expect_one;

  logic single;
  logic down;
  logic is_read;
  logic at_end;
  logic step_done;

  // SEQUENCE DECODE
  assign single = (element == 3'd0) | (element == LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign is_read = single ? (element == LAST_ELEMENT) : ~second;
  assign at_end = down ? (address == '0) : (address == TOP_ADDRESS);
  assign step_done = single | second;

  // MEMORY CONTROLS
  // A shorter macro sits out the addresses beyond its depth.
  always_comb begin
    for (int m = 0; m < NUM; m++) begin
      mem_ce[m] = running & ({1'b0, address} < (ADDR_WIDTH + 1)'(DEPTHS[16*m +: 16]));
    end
  end
  assign mem_we = ~is_read;
  assign mem_addr = address;
  assign mem_pattern = is_read ? ~element[0] : element[0];
  assign busy = running | tail;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      tail <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else begin
      tail <= 1'b0;
      if (running) begin
        second <= ~step_done;
        if (step_done) begin
          if (!at_end) begin
            address <= down ? address - 1'b1 : address + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            tail <= 1'b1;
          end else begin
            element <= element + 1'b1;
            address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : '0;
          end
        end
      end
    end
  end

  // READ CHECK
  // Read data is compared in the cycle after the read, while the macro still
  // holds it, and only the bits a macro has are compared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= '0;
      fail <= '0;
      done <= 1'b0;
    end else if (start && !busy) begin
      check <= '0;
      fail <= '0;
      done <= 1'b0;
    end else begin
      check <= mem_ce & {NUM{is_read}};
      for (int m = 0; m < NUM; m++) begin
        if (check[m] && mismatch(rd_data[DATA_WIDTH*m +: DATA_WIDTH], expect_one, m)) begin
          fail[m] <= 1'b1;
        end
      end
      if (tail) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= ~element[0];
  end

  function automatic logic mismatch(input logic [DATA_WIDTH-1:0] word, input logic one, input int m);
    logic [DATA_WIDTH-1:0] used;
    for (int b = 0; b < DATA_WIDTH; b++) begin
      used[b] = (b < int'(WIDTHS[16*m +: 16]));
    end
    return |((word ^ {DATA_WIDTH{one}}) & used);
  endfunction

endmodule
