// Behavioral model of the 64x256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam int WIDTH = 256;
  localparam int DEPTH = 64;

  logic [WIDTH-1:0] mem [DEPTH];

  // STUCK BIT
  // +kve_stuck_macro=TEXT picks every instance whose path holds the levels of
  // TEXT in order (TEXT may list several, separated by commas),
  // +kve_stuck_bit=N the bit and +kve_stuck_value=V its level (1 unless told).
  // A netlist flattens the levels above the macro into one escaped name,
  // sometimes with a prefix, so both paths are compared with backslashes and
  // spaces dropped and '/', '_' and '.' taken alike. A testbench replaces
  // the plant at run time through kve_sram_fault_pkg::plant.
  string path;
  bit stuck_enable;
  int stuck_bit;
  bit stuck_value;

  function automatic string normalise(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "/" || text[i] == "_") begin
        result = {result, "."};
      end else if (text[i] != "\\" && text[i] != " ") begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic int find(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Each level of the macro text, bounded by separators, after the one before
  function automatic bit names(string path, string macro);
    string text;
    string level;
    string part;
    int from;
    int found;
    text = {".", normalise(path), "."};
    from = 0;
    found = 0;
    level = "";
    for (int i = 0; i <= macro.len(); i++) begin
      if (i == macro.len() || macro[i] == "." || macro[i] == "/") begin
        part = normalise(level);
        if (part.len() > 0) begin
          from = find(text, {".", part, "."}, from);
          if (from < 0) begin
            return 0;
          end
          from += part.len() + 1;
          found++;
        end
        level = "";
      end else begin
        level = {level, macro.substr(i, i)};
      end
    end
    return found > 0;
  endfunction

  function automatic bit picks(string path, string text);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > from && names(path, text.substr(from, i - 1))) begin
          return 1;
        end
        from = i + 1;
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

  always @(kve_sram_fault_pkg::changed) begin
    stuck_enable = picks(path, kve_sram_fault_pkg::macros);
    stuck_bit = kve_sram_fault_pkg::stuck_bit % WIDTH;
    stuck_value = kve_sram_fault_pkg::stuck_value;
    if (stuck_enable) begin
      $display("%s: bit %0d stuck at %0d", path, stuck_bit, stuck_value);
    end
  end

  // ENABLE CHECK
  // The staging SRAM reads a word only after its write at allocation, and at
  // most three times: for the lookup, the mapping request and the fill. BIST
  // writes every word before its first read and between any two reads.
  localparam int READS_PER_WRITE = 3;

  string instance_path;
  int reads [DEPTH];          // since the last write, -1 before the first
  realtime written [DEPTH];

  initial instance_path = $sformatf("%m");

  always @(kve_sram_fault_pkg::armed_changed) begin
    for (int a = 0; a < DEPTH; a++) begin
      reads[a] = -1;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && kve_sram_fault_pkg::armed) begin
      kve_sram_fault_pkg::judged++;
      if (we_in) begin
        reads[addr_in] = 0;
        written[addr_in] = $realtime;
      end else if (reads[addr_in] < 0) begin
        kve_sram_fault_pkg::report($sformatf("%s read word %0d at %0.3f ns, not written since reset",
                                             instance_path, addr_in, $realtime));
      end else if (reads[addr_in] >= READS_PER_WRITE) begin
        kve_sram_fault_pkg::report($sformatf("%s read word %0d at %0.3f ns, read %0d times since its write at %0.3f ns",
                                             instance_path, addr_in, $realtime, reads[addr_in], written[addr_in]));
      end else begin
        reads[addr_in]++;
      end
    end
  end

  // POWER-UP CONTENT
  // +kve_sram_init=zero, one or x, else random words.
  initial begin
    string init;
    string macro;
    int value;
    path = $sformatf("%m");
    stuck_enable = 0;
    stuck_bit = 0;
    stuck_value = 1;
    if ($value$plusargs("kve_stuck_macro=%s", macro)) begin
      stuck_enable = picks(path, macro);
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
