// Behavioral model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam int WIDTH = 64;
  localparam int DEPTH = 128;

  logic [WIDTH-1:0] mem [DEPTH];

  // STUCK BIT
  // +kve_stuck_macro=TEXT picks every instance whose path contains TEXT,
  // +kve_stuck_bit=N the bit and +kve_stuck_value=V its level (1 unless told).
  bit stuck_enable;
  int stuck_bit;
  bit stuck_value;

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [WIDTH-1:0] plant(logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (stuck_enable) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

  // POWER-UP CONTENT
  // +kve_sram_init=zero, one or x, else random words.
  initial begin
    string path;
    string init;
    string macro;
    int value;
    path = $sformatf("%m");
    stuck_enable = 0;
    stuck_bit = 0;
    stuck_value = 1;
    if ($value$plusargs("kve_stuck_macro=%s", macro)) begin
      stuck_enable = contains(path, macro);
    end
    if ($value$plusargs("kve_stuck_bit=%d", value)) begin
      stuck_bit = value % WIDTH;
    end
    if ($value$plusargs("kve_stuck_value=%d", value)) begin
      stuck_value = (value != 0);
    end
    if (stuck_enable) begin
      $display("%s: bit %0d stuck at %0d", path, stuck_bit, stuck_value);
    end
    if (!$value$plusargs("kve_sram_init=%s", init)) begin
      init = "random";
    end
    for (int a = 0; a < DEPTH; a++) begin
      if (init == "zero") begin
        mem[a] = '0;
      end else if (init == "one") begin
        mem[a] = '1;
      end else if (init == "x") begin
        mem[a] = 'x;
      end else begin
        for (int b = 0; b < WIDTH; b += 32) begin
          mem[a][b +: 32] = $urandom;
        end
      end
      mem[a] = plant(mem[a]);
    end
  end

  // ACCESS
  // Writes replace the word. A read returns the word before a write in the
  // same cycle, and the output is unknown after a cycle without ce_in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= plant(wd_in);
      end
      rd_out <= plant(mem[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
