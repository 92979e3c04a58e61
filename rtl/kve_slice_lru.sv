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

  logic [3:0]  valid;
  logic [1:0]  age [4];
  logic [24:0] way_location [4];
  logic [1:0]  hit_index;
  logic [1:0]  free_index;
  logic        any_free;
  logic [1:0]  oldest_index;
  logic [2:0]  reference_age;
  logic [1:0]  new_age [4];

  // META FIELDS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid[w] = meta[32*w];
      way_location[w] = meta[32*w+5 +: 25];
      age[w] = meta[32*w+30 +: 2];
    end
  end

  // WAY CHOICE
  always_comb begin
    hit_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_way[w]) begin
        hit_index = 2'(w);
      end
    end
  end

  always_comb begin
    free_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (!valid[w]) begin
        free_index = 2'(w);
      end
    end
  end

  always_comb begin
    oldest_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (age[w] == 2'd3) begin
        oldest_index = 2'(w);
      end
    end
  end

  assign hit = |hit_way;
  assign any_free = ~&valid;
  assign way = hit ? hit_index : (any_free ? free_index : oldest_index);
  assign hit_location = way_location[hit_index];
  assign write = fill | (hit & (age[hit_index] != 2'd0));
  assign key_write = fill & ~hit;

  // AGE UPDATE
  // A fill into an invalid way ages every valid way, so its own age counts as 4.
  assign reference_age = (hit | ~any_free) ? {1'b0, age[way]} : 3'd4;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (way == 2'(w)) begin
        new_age[w] = 2'd0;
      end else if (valid[w] && ({1'b0, age[w]} < reference_age)) begin
        new_age[w] = age[w] + 1'b1;
      end else begin
        new_age[w] = age[w];
      end
    end
  end

  // NEW META WORD
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (fill && way == 2'(w)) begin
        new_meta[32*w +: 32] = {2'd0, location, length_m1, 1'b1};
      end else begin
        new_meta[32*w +: 32] = {new_age[w], meta[32*w +: 30]};
      end
    end
  end

endmodule
