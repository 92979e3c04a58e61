`timescale 1ns/1ps

package kve_mapper_pkg;

  import kve_ref_pkg::*;

  class map_response;
    kv_entry entry;
    int tag;
    longint due;
    bit [63:0] word;
  endclass

  // Mapping engine model: a location store with responses after a latency.
  class map_model;
    bit [24:0] flash[string];
    bit [24:0] next_location;
    int latency_min;
    int latency_max;
    int latency_fixed_permille;
    int error_permille;
    bit hold_all;

    kv_entry by_tag[int];
    map_response queue[$];
    map_response stale[$];
    bit slot_used[longint];
    map_response active;

    int requests;
    int responses;
    int longest_latency;

    function new();
      next_location = 25'h0_1000 + ($urandom & 25'hF_FFFF);
      latency_min = 1;
      latency_max = 96;
      latency_fixed_permille = 0;
      error_permille = 0;
      hold_all = 0;
      active = null;
      requests = 0;
      responses = 0;
      longest_latency = 0;
    endfunction

    function bit [24:0] allocate();
      bit [24:0] loc;
      next_location = next_location + 25'd1 + 25'($urandom_range(0, 7));
      if (next_location == 0) begin
        next_location = 25'd1;
      end
      loc = next_location;
      return loc;
    endfunction

    function void preload(int length, key_t key);
      flash[key_name(length, key)] = allocate();
    endfunction

    function bit known(string name);
      return flash.exists(name);
    endfunction

    function int outstanding();
      return by_tag.size();
    endfunction

    function bit idle();
      if (active != null) begin
        return 0;
      end
      return by_tag.size() == 0 && queue.size() == 0 && stale.size() == 0;
    endfunction

    // Request transferred at edge `cycle` for entry `e` (already checked)
    function void request(kv_entry e, int tag, bit store, longint cycle);
      map_response r;
      int status;
      bit [24:0] loc;
      int latency;
      longint due;
      bit placed;
      requests++;
      r = new();
      r.entry = e;
      r.tag = tag;
      by_tag[tag] = e;
      loc = {$urandom} & 25'h1FF_FFFF;
      if (e.force_status >= 0) begin
        status = e.force_status;
      end else if (error_permille > 0 && $urandom_range(0, 999) < error_permille) begin
        status = $urandom_range(2, 3);
      end else if (store) begin
        status = 0;
      end else begin
        status = flash.exists(e.name) ? 0 : 1;
      end
      if (status == 0) begin
        if (store) begin
          loc = allocate();
          flash[e.name] = loc;
        end else begin
          loc = flash[e.name];
        end
      end
      e.response_status = status[1:0];
      e.response_location = loc;
      r.word = {$urandom, $urandom};
      r.word[5:0] = tag[5:0];
      r.word[7:6] = status[1:0];
      r.word[32:8] = loc;

      // latency from the request's transfer to the response's
      if (e.force_latency > 0) begin
        latency = e.force_latency;
      end else if (latency_fixed_permille > 0 && $urandom_range(0, 999) < latency_fixed_permille) begin
        latency = latency_max;
      end else begin
        latency = $urandom_range(latency_min, latency_max);
      end
      due = cycle + latency;
      placed = 0;
      for (longint d = due; d > cycle && !placed; d--) begin
        if (!slot_used.exists(d)) begin
          due = d;
          placed = 1;
        end
      end
      for (longint d = cycle + latency + 1; !placed; d++) begin
        if (!slot_used.exists(d)) begin
          due = d;
          placed = 1;
        end
      end
      slot_used[due] = 1;
      r.due = due;
      queue.push_back(r);
    endfunction

    // A response for a tag that is out of range or not waiting
    function void inject_stale(int tag);
      map_response r;
      r = new();
      r.entry = null;
      r.tag = tag;
      r.due = 0;
      r.word = {$urandom, $urandom};
      r.word[5:0] = tag[5:0];
      r.word[7:6] = 2'($urandom_range(0, 1));
      stale.push_back(r);
    endfunction

    function void release_holds();
      hold_all = 0;
      foreach (queue[i]) begin
        if (queue[i].entry != null) begin
          queue[i].entry.hold_response = 0;
        end
      end
    endfunction

    // Response for the cycle ending at edge `cycle`
    function void drive(longint cycle, output bit valid, output bit [63:0] word);
      int pick;
      if (active == null) begin
        if (stale.size() > 0) begin
          active = stale.pop_front();
        end
      end
      if (active == null) begin
        if (!hold_all) begin
          pick = -1;
          foreach (queue[i]) begin
            if (queue[i].due <= cycle && !queue[i].entry.hold_response) begin
              if (pick < 0 || queue[i].due < queue[pick].due) begin
                pick = i;
              end
            end
          end
          if (pick >= 0) begin
            active = queue[pick];
            queue.delete(pick);
          end
        end
      end
      valid = (active != null);
      word = valid ? active.word : {$urandom, $urandom};
    endfunction

    function void transfer(longint cycle);
      int latency;
      if (active == null) begin
        return;
      end
      if (active.entry != null) begin
        active.entry.response_seen = 1;
        active.entry.response_cycle = cycle;
        latency = int'(cycle - active.entry.request_cycle);
        if (latency > longest_latency) begin
          longest_latency = latency;
        end
        by_tag.delete(active.tag);
        responses++;
      end
      active = null;
    endfunction

    // The integration rule clears the request and response queues with rst_n.
    function void core_reset();
      by_tag.delete();
      queue.delete();
      stale.delete();
      slot_used.delete();
      active = null;
    endfunction
  endclass

endpackage
