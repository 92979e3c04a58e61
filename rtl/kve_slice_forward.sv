// Write history and same-set forwarding into the decision stage.
module kve_slice_forward (
  input  logic         clk,
  input  logic         rst_n,

  // stage 10: the next operation against the decisions it will not have read
  input  logic         ahead_valid,        // operation now at the decision
  input  logic [127:0] next_key,
  input  logic [3:0]   next_length_m1,
  input  logic [15:0]  next_byte_mask,
  input  logic [7:0]   next_set,
  input  logic [127:0] ahead_key,
  input  logic [3:0]   ahead_length_m1,
  input  logic [7:0]   ahead_set,
  output logic [2:0]   next_same_set,
  output logic [3:0]   next_meta_select,   // one-hot, read data last
  output logic [2:0]   next_key_equal,

  // stage 11: the deciding operation, with its flags registered
  input  logic [2:0]   same_set,
  input  logic [15:0]  meta_select,        // one copy per way
  input  logic [2:0]   key_equal,
  input  logic [127:0] read_meta,
  input  logic [3:0]   read_hit,
  output logic [127:0] meta,
  output logic [3:0]   hit_way,

  // decision result into the write-back register
  input  logic         decided,            // any lookup or fill
  input  logic         write,
  input  logic         write_key,
  input  logic [7:0]   write_set,
  input  logic [1:0]   write_way,
  input  logic [3:0]   write_length_m1,
  input  logic [127:0] write_key_data,
  input  logic [127:0] write_meta,

  // write-back register, which drives the SRAM write
  output logic         wb_valid,
  output logic         wb_key,
  output logic [7:0]   wb_set,
  output logic [1:0]   wb_way,
  output logic [127:0] wb_key_data,
  output logic [127:0] wb_meta
);

  // Entry 0 is the write-back register, entries 1 and 2 the decisions of the
  // two cycles before. A read in flight can have missed the writes of exactly
  // these three. Every decision enters with the newest meta word of its set,
  // also without a write, so the meta select is known a stage early.
  // The oldest entry is only merged, never compared, so it keeps no set,
  // length, key or decision flag.
  logic         history_valid [2];
  logic         history_write [3];
  logic         history_key [3];
  logic [1:0]   history_way [3];
  logic [127:0] history_meta [3];
  logic [7:0]   history_set [2];
  logic [3:0]   history_length_m1 [2];
  logic [127:0] history_key_data [2];

  logic [3:0] key_written [3];
  logic [3:0] replaced;
  logic [3:0] forwarded;
  logic [2:0] next_set_equal;

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        history_write[i] <= 1'b0;
      end
    end else begin
      history_valid[0] <= decided;
      history_valid[1] <= history_valid[0];
      history_write[0] <= decided & write;
      for (int i = 1; i < 3; i++) begin
        history_write[i] <= history_write[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_key[0] <= write_key;
    history_set[0] <= write_set;
    history_way[0] <= write_way;
    history_length_m1[0] <= write_length_m1;
    history_key_data[0] <= write_key_data;
    history_meta[0] <= write_meta;
    history_set[1] <= history_set[0];
    history_length_m1[1] <= history_length_m1[0];
    history_key_data[1] <= history_key_data[0];
    for (int i = 1; i < 3; i++) begin
      history_key[i] <= history_key[i-1];
      history_way[i] <= history_way[i-1];
      history_meta[i] <= history_meta[i-1];
    end
  end

  assign wb_valid = history_write[0];
  assign wb_key = history_key[0];
  assign wb_set = history_set[0];
  assign wb_way = history_way[0];
  assign wb_key_data = history_key_data[0];
  assign wb_meta = history_meta[0];

  // STAGE 10 COMPARES
  // One cycle ahead, the operation at the decision becomes write-back entry 0,
  // and entries 0 and 1 move up one place.
  assign next_set_equal[0] = (next_set == ahead_set);
  assign next_set_equal[1] = (next_set == history_set[0]);
  assign next_set_equal[2] = (next_set == history_set[1]);
  assign next_same_set[0] = ahead_valid & next_set_equal[0];
  assign next_same_set[1] = history_valid[0] & next_set_equal[1];
  assign next_same_set[2] = history_valid[1] & next_set_equal[2];
  assign next_meta_select[0] = next_same_set[0];
  assign next_meta_select[1] = next_same_set[1] & ~next_same_set[0];
  assign next_meta_select[2] = next_same_set[2] & ~next_same_set[1] & ~next_same_set[0];
  assign next_meta_select[3] = ~|next_same_set;

  kve_slice_compare u_compare_ahead (
    .key           (next_key),
    .length_m1     (next_length_m1),
    .byte_mask     (next_byte_mask),
    .prefix        (1'b0),
    .way_key       (ahead_key),
    .way_length_m1 (ahead_length_m1),
    .way_valid     (1'b1),
    .match         (next_key_equal[0])
  );

  kve_slice_compare u_compare_history_0 (
    .key           (next_key),
    .length_m1     (next_length_m1),
    .byte_mask     (next_byte_mask),
    .prefix        (1'b0),
    .way_key       (history_key_data[0]),
    .way_length_m1 (history_length_m1[0]),
    .way_valid     (1'b1),
    .match         (next_key_equal[1])
  );

  kve_slice_compare u_compare_history_1 (
    .key           (next_key),
    .length_m1     (next_length_m1),
    .byte_mask     (next_byte_mask),
    .prefix        (1'b0),
    .way_key       (history_key_data[1]),
    .way_length_m1 (history_length_m1[1]),
    .way_valid     (1'b1),
    .match         (next_key_equal[2])
  );

  // STAGE 11 MERGE
  // The newest same-set meta word wins. A stage-10 hit on a way that a
  // forwarded write gave a new key is dropped, and a forwarded key equal to
  // the operation's own key is a hit unless a newer write replaced it again.
  // A valid way never turns invalid outside the sweep, so hits need no
  // second look at the valid bits.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int w = 0; w < 4; w++) begin
        key_written[i][w] = same_set[i] & history_write[i] & history_key[i] & (history_way[i] == 2'(w));
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      meta[32*w +: 32] = ({32{meta_select[4*w]}} & history_meta[0][32*w +: 32])
                       | ({32{meta_select[4*w+1]}} & history_meta[1][32*w +: 32])
                       | ({32{meta_select[4*w+2]}} & history_meta[2][32*w +: 32])
                       | ({32{meta_select[4*w+3]}} & read_meta[32*w +: 32]);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      replaced[w] = key_written[0][w] | key_written[1][w] | key_written[2][w];
      forwarded[w] = (key_written[0][w] & key_equal[0])
                   | (key_written[1][w] & key_equal[1] & ~key_written[0][w])
                   | (key_written[2][w] & key_equal[2] & ~key_written[0][w] & ~key_written[1][w]);
      hit_way[w] = (read_hit[w] & ~replaced[w]) | forwarded[w];
    end
  end

endmodule
