// Synchronous FIFO with flop storage.
module kve_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit BYPASS = 1'b0,   // an empty FIFO passes push_data through
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic                   empty,
  output logic                   full,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     write;
  logic                     through;
  logic                     do_push;
  logic                     do_pop;

  // In bypass mode a word pushed and popped at once while the FIFO is empty
  // never counts. It is still written, so pop stays off the storage enables.
  assign empty = (count == '0);
  assign full = (count == COUNT_WIDTH'(DEPTH));
  assign write = push & ~full;
  assign through = BYPASS & push & pop & empty;
  assign do_push = write & ~through;
  assign do_pop = pop & ~empty;
  assign pop_data = (BYPASS && empty) ? push_data : entries[read_pointer];

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
