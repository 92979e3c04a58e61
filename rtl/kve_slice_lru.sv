// Way choice, location and LRU age update for one decision on a set.
module kve_slice_lru (
  input  logic [127:0] meta,          // newest meta word of the set
  input  logic [3:0]   hit_way,       // one-hot
  input  logic         fill,
  input  logic [3:0]   length_m1,
  input  logic [24:0]  location,
  output logic         hit,
  output logic [1:0]   way,
  output logic [24:0]  hit_location,
  output logic         write,         // meta word changes
  output logic         key_write,     // key way changes too
  output logic [127:0] new_meta
);

  // Ways are one-hot throughout, so the hit way selects by AND-OR and the
  // late hit vector passes few gates.
  logic [3:0] valid;
  logic [1:0] age [4];
  logic [3:0] free_way;
  logic [3:0] oldest_way;
  logic [3:0] chosen;
  logic       any_free;
  logic [1:0] chosen_age;
  logic [1:0] hit_age;
  logic       insert;
  logic [3:0] younger;
  logic [1:0] new_age [4];

  // META FIELDS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid[w] = meta[32*w];
      age[w] = meta[32*w+30 +: 2];
    end
  end

  // FILL WAY WITHOUT A HIT
  assign free_way[0] = ~valid[0];
  assign free_way[1] = ~valid[1] & valid[0];
  assign free_way[2] = ~valid[2] & valid[1] & valid[0];
  assign free_way[3] = ~valid[3] & valid[2] & valid[1] & valid[0];
  assign any_free = ~&valid;

  always_comb begin
    oldest_way = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (age[w] == 2'd3) begin
        oldest_way = 4'd1 << w;
      end
    end
  end

  // CHOSEN WAY
  assign hit = |hit_way;
  assign insert = ~hit & any_free;
  assign chosen = hit ? hit_way : (any_free ? free_way : oldest_way);

  always_comb begin
    hit_location = '0;
    hit_age = '0;
    chosen_age = '0;
    for (int w = 0; w < 4; w++) begin
      hit_location = hit_location | ({25{hit_way[w]}} & meta[32*w+5 +: 25]);
      hit_age = hit_age | ({2{hit_way[w]}} & age[w]);
      chosen_age = chosen_age | ({2{chosen[w]}} & age[w]);
    end
  end

  assign way[0] = chosen[1] | chosen[3];
  assign way[1] = chosen[2] | chosen[3];
  assign write = fill | (hit & (hit_age != 2'd0));
  assign key_write = fill & ~hit;

  // AGE UPDATE
  // A fill into an invalid way ages every valid way.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      younger[w] = valid[w] & (insert | (age[w] < chosen_age));
      if (chosen[w]) begin
        new_age[w] = 2'd0;
      end else if (younger[w]) begin
        new_age[w] = age[w] + 1'b1;
      end else begin
        new_age[w] = age[w];
      end
    end
  end

  // NEW META WORD
  // A lookup miss leaves the word as it is, and it still goes to the history.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (!fill && !hit) begin
        new_meta[32*w +: 32] = meta[32*w +: 32];
      end else if (fill && chosen[w]) begin
        new_meta[32*w +: 32] = {2'd0, location, length_m1, 1'b1};
      end else begin
        new_meta[32*w +: 32] = {new_age[w], meta[32*w +: 30]};
      end
    end
  end

endmodule
