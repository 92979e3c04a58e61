// Set pipeline of a slice, from SRAM read to decision and write-back.
module kve_slice_pipe (
  input  logic         clk,
  input  logic         rst_n,

  // intake head
  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic [5:0]   head_tag,
  input  logic [7:0]   head_set,
  input  logic [3:0]   head_length,     // low bits of 1 to 16
  input  logic [127:0] head_key,
  input  logic [24:0]  head_location,
  output logic         issue,

  // admission
  input  logic         ready,
  input  logic         beat_room,
  input  logic         scan_room,
  output logic [2:0]   beats_in_flight,   // lookups and fills at stages 8 to 10
  output logic [1:0]   scans_in_flight,   // scans at stages 8 and 9

  // meta sweep
  input  logic         sweep_active,
  input  logic [7:0]   sweep_address,

  // SRAM ports
  output logic [3:0]   way_ce,
  output logic [3:0]   way_we,
  output logic [7:0]   way_addr,
  output logic [127:0] way_wd,
  input  logic [511:0] way_rd,
  output logic         meta_ce,
  output logic         meta_we,
  output logic [7:0]   meta_addr,
  output logic [127:0] meta_wd,
  input  logic [127:0] meta_rd,

  // lookup and fill beat
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [5:0]   beat_tag,
  output logic         beat_hit,
  output logic [24:0]  beat_location,

  // scan result
  output logic         scan_valid,
  output logic [5:0]   scan_tag,
  output logic [3:0]   scan_match,
  output logic [511:0] scan_keys,
  output logic [15:0]  scan_lengths_m1,
  output logic [99:0]  scan_locations
);

  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_SCAN = 2'd2;

  // STAGE 8: READ ISSUE
  // The write-back register owns the SRAM ports in its cycle, so a read
  // waits. Scans and lookups are admitted only with room for all their beats.
  logic         s8_valid;
  logic [1:0]   s8_kind;
  logic [5:0]   s8_tag;
  logic [7:0]   s8_set;
  logic [3:0]   s8_length_m1;
  logic [127:0] s8_key;
  logic [24:0]  s8_location;

  logic         wb_valid;
  logic         wb_key;
  logic [7:0]   wb_set;
  logic [1:0]   wb_way;
  logic [127:0] wb_key_data;
  logic [127:0] wb_meta;

  assign issue = ready & head_valid & ~wb_valid & ~sweep_active
               & ((head_kind == KIND_SCAN) ? scan_room : beat_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= issue;
    end
  end

  // The head loads every cycle and s8_valid qualifies it, which keeps the
  // late issue signal off 174 enables.
  always_ff @(posedge clk) begin
    s8_kind <= head_kind;
    s8_tag <= head_tag;
    s8_set <= head_set;
    s8_length_m1 <= head_length - 1'b1;
    s8_key <= head_key;
    s8_location <= head_location;
  end

  // SRAM PORTS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_we[w] = wb_valid & wb_key & (wb_way == 2'(w));
      way_ce[w] = issue | way_we[w];
    end
  end
  assign way_addr = wb_valid ? wb_set : head_set;
  assign way_wd = wb_key_data;

  assign meta_ce = issue | wb_valid | sweep_active;
  assign meta_we = wb_valid | sweep_active;
  assign meta_addr = sweep_active ? sweep_address : (wb_valid ? wb_set : head_set);
  assign meta_wd = sweep_active ? '0 : wb_meta;

  // STAGE 9: READ DATA
  logic         s9_valid;
  logic [1:0]   s9_kind;
  logic [5:0]   s9_tag;
  logic [7:0]   s9_set;
  logic [3:0]   s9_length_m1;
  logic [15:0]  s9_byte_mask;
  logic [127:0] s9_key;
  logic [24:0]  s9_location;
  logic [511:0] s9_way_keys;
  logic [127:0] s9_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    s9_kind <= s8_kind;
    s9_tag <= s8_tag;
    s9_set <= s8_set;
    s9_length_m1 <= s8_length_m1;
    s9_key <= s8_key;
    s9_location <= s8_location;
    s9_way_keys <= way_rd;
    s9_meta <= meta_rd;
    for (int b = 0; b < 16; b++) begin
      s9_byte_mask[b] <= (4'(b) <= s8_length_m1);
    end
  end

  // STAGE 10: FOUR-WAY COMPARE
  logic s9_scan;
  logic [3:0] way_match;

  assign s9_scan = (s9_kind == KIND_SCAN);

  for (genvar w = 0; w < 4; w++) begin : g_way
    kve_slice_compare u_compare (
      .key           (s9_key),
      .length_m1     (s9_length_m1),
      .byte_mask     (s9_byte_mask),
      .prefix        (s9_scan),
      .way_key       (s9_way_keys[128*w +: 128]),
      .way_length_m1 (s9_meta[32*w+1 +: 4]),
      .way_valid     (s9_meta[32*w]),
      .match         (way_match[w])
    );
  end

  // Scans need no forwarding, because a list may miss keys that change
  // during its walk, so their result leaves here.
  assign scan_valid = s9_valid & s9_scan;
  assign scan_tag = s9_tag;
  assign scan_match = way_match;
  assign scan_keys = s9_way_keys;
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      scan_lengths_m1[4*w +: 4] = s9_meta[32*w+1 +: 4];
      scan_locations[25*w +: 25] = s9_meta[32*w+5 +: 25];
    end
  end

  logic         s10_valid;
  logic [1:0]   s10_kind;
  logic [5:0]   s10_tag;
  logic [7:0]   s10_set;
  logic [3:0]   s10_length_m1;
  logic [127:0] s10_key;
  logic [24:0]  s10_location;
  logic [3:0]   s10_hit;
  logic [127:0] s10_meta;
  logic [2:0]   s10_same_set;
  logic [15:0]  s10_meta_select;   // one copy per way for the fan-out
  logic [2:0]   s10_key_equal;
  logic [2:0]   next_same_set;
  logic [3:0]   next_meta_select;
  logic [2:0]   next_key_equal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid & ~s9_scan;
    end
  end

  always_ff @(posedge clk) begin
    s10_kind <= s9_kind;
    s10_tag <= s9_tag;
    s10_set <= s9_set;
    s10_length_m1 <= s9_length_m1;
    s10_key <= s9_key;
    s10_location <= s9_location;
    s10_hit <= way_match;
    s10_meta <= s9_meta;
    s10_same_set <= next_same_set;
    s10_meta_select <= {4{next_meta_select}};
    s10_key_equal <= next_key_equal;
  end

  // STAGE 11: DECISION
  logic         s10_fill;
  logic [127:0] newest_meta;
  logic [3:0]   hit_way;
  logic         decide_hit;
  logic [1:0]   decide_way;
  logic [24:0]  hit_location;
  logic         decide_write;
  logic         decide_key_write;
  logic [127:0] decide_meta;

  assign s10_fill = (s10_kind == KIND_FILL);

  kve_slice_forward u_forward (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahead_valid      (s10_valid),
    .next_key         (s9_key),
    .next_length_m1   (s9_length_m1),
    .next_byte_mask   (s9_byte_mask),
    .next_set         (s9_set),
    .ahead_key        (s10_key),
    .ahead_length_m1  (s10_length_m1),
    .ahead_set        (s10_set),
    .next_same_set    (next_same_set),
    .next_meta_select (next_meta_select),
    .next_key_equal   (next_key_equal),
    .same_set         (s10_same_set),
    .meta_select      (s10_meta_select),
    .key_equal        (s10_key_equal),
    .read_meta        (s10_meta),
    .read_hit         (s10_hit),
    .meta             (newest_meta),
    .hit_way          (hit_way),
    .decided          (s10_valid),
    .write            (decide_write),
    .write_key        (decide_key_write),
    .write_set        (s10_set),
    .write_way        (decide_way),
    .write_length_m1  (s10_length_m1),
    .write_key_data   (s10_key),
    .write_meta       (decide_meta),
    .wb_valid         (wb_valid),
    .wb_key           (wb_key),
    .wb_set           (wb_set),
    .wb_way           (wb_way),
    .wb_key_data      (wb_key_data),
    .wb_meta          (wb_meta)
  );

  kve_slice_lru u_lru (
    .meta         (newest_meta),
    .hit_way      (hit_way),
    .fill         (s10_fill),
    .length_m1    (s10_length_m1),
    .location     (s10_location),
    .hit          (decide_hit),
    .way          (decide_way),
    .hit_location (hit_location),
    .write        (decide_write),
    .key_write    (decide_key_write),
    .new_meta     (decide_meta)
  );

  assign beat_valid = s10_valid;
  assign beat_kind = s10_kind;
  assign beat_tag = s10_tag;
  assign beat_hit = decide_hit;
  assign beat_location = s10_fill ? s10_location : (decide_hit ? hit_location : '0);

  // IN FLIGHT
  logic s8_scan;
  logic s8_beat;
  logic s9_beat;

  assign s8_scan = s8_valid & (s8_kind == KIND_SCAN);
  assign s8_beat = s8_valid & ~s8_scan;
  assign s9_beat = s9_valid & ~s9_scan;
  assign beats_in_flight = {2'd0, s8_beat} + {2'd0, s9_beat} + {2'd0, s10_valid};
  assign scans_in_flight = {1'b0, s8_scan} + {1'b0, scan_valid};

endmodule
