`timescale 1ns/1ps

package kve_scoreboard_pkg;

  import kve_ref_pkg::*;
  import kve_mapper_pkg::*;

  // Checks completions, list records and mapping requests against the
  // reference model.
  class scoreboard;
    map_model mapper;
    cache_model cache;

    kv_entry outstanding[$];
    kv_entry by_cid[int];
    bit dead_cid[int];
    bit [24:0] truth[string];
    bit [24:0] filled[string];
    bit fill_enable;
    bit predict_all;
    int serial;

    // register model, since the last rst_n
    longint command_count;
    longint hit_count;
    longint miss_count;
    bit stale_flag;
    bit malformed_flag;

    // completion stream
    bit in_record;
    kv_entry record_list;
    bit [127:0] record_header;

    // statistics
    int completions;
    int records_total;
    int hits;
    int misses;
    int predicted;
    int retrieve_hit_latency_max;
    int hit_latency_samples;
    longint last_completion_cycle;
    longint first_list_close;

    function new(map_model m);
      mapper = m;
      cache = new();
      fill_enable = 1;
      predict_all = 0;
      serial = 0;
      in_record = 0;
      record_list = null;
      completions = 0;
      records_total = 0;
      hits = 0;
      misses = 0;
      predicted = 0;
      retrieve_hit_latency_max = 0;
      hit_latency_samples = 0;
      last_completion_cycle = 0;
      first_list_close = -1;
      clear_registers();
    endfunction

    function void clear_registers();
      command_count = 0;
      hit_count = 0;
      miss_count = 0;
      stale_flag = 0;
      malformed_flag = 0;
    endfunction

    function void sync_truth();
      truth.delete();
      foreach (mapper.flash[name]) begin
        truth[name] = mapper.flash[name];
      end
    endfunction

    function bit idle();
      return outstanding.size() == 0 && !in_record;
    endfunction

    function int tracked_outstanding();
      int n;
      n = 0;
      foreach (outstanding[i]) begin
        if (outstanding[i].is_tracked()) begin
          n++;
        end
      end
      return n;
    endfunction

    // ACCEPTANCE
    function void accepted(kv_entry e, longint cycle);
      e.serial = serial++;
      e.accepted = 1;
      command_count++;
      if (by_cid.exists(int'(e.cid))) begin
        kve_log::error($sformatf("bench reused CID %04h while outstanding", e.cid));
      end
      if (e.expect_error != 0) begin
        malformed_flag = 1;
      end
      if (e.is_list() && e.exact_list) begin
        e.list_required.delete();
        e.list_optional.delete();
        cache.matching(e.length, e.key, e.list_required, e.list_optional);
      end
      by_cid[int'(e.cid)] = e;
      outstanding.push_back(e);
    endfunction

    // MAPPING REQUESTS
    function void map_request(bit [191:0] w, longint cycle);
      key_t key;
      int length;
      int tag;
      int kind;
      bit [15:0] cid;
      bit [31:0] value_size;
      kv_entry e;
      key = w[127:0];
      length = int'(w[135:128]);
      tag = int'(w[141:136]);
      kind = int'(w[143:142]);
      cid = w[159:144];
      value_size = w[191:160];
      if (!by_cid.exists(int'(cid))) begin
        kve_log::error($sformatf("mapping request for CID %04h, which has no outstanding entry (tag %0d kind %0d)", cid, tag, kind));
        return;
      end
      e = by_cid[int'(cid)];
      if (!e.is_tracked()) begin
        kve_log::error($sformatf("mapping request for a list or malformed entry: %s", e.describe()));
        return;
      end
      if (e.request_seen) begin
        kve_log::error($sformatf("second mapping request for %s", e.describe()));
        return;
      end
      if (tag >= IN_FLIGHT) begin
        kve_log::error($sformatf("mapping request tag %0d out of range for %s", tag, e.describe()));
      end
      if (mapper.by_tag.exists(tag)) begin
        kve_log::error($sformatf("mapping request reuses tag %0d still waiting for a response (%s)", tag, e.describe()));
      end
      if (kind != (e.opcode == OP_STORE ? 1 : 0)) begin
        kve_log::error($sformatf("mapping request kind %0d for %s", kind, e.describe()));
      end
      if (length != e.length || key != e.key) begin
        kve_log::error($sformatf("mapping request key %0d:%032h, expected %0d:%032h (cid %04h)", length, key, e.length, e.key, cid));
      end
      if (value_size != (e.opcode == OP_STORE ? e.value_size : 32'h0)) begin
        kve_log::error($sformatf("mapping request value size %08h, expected %08h (%s)", value_size,
                                 e.opcode == OP_STORE ? e.value_size : 32'h0, e.describe()));
      end
      e.request_seen = 1;
      e.tag = tag;
      e.request_cycle = cycle;
      mapper.request(e, tag, e.opcode == OP_STORE, cycle);
    endfunction

    // COMPLETION STREAM
    function void completion_beat(bit [127:0] w, bit last, longint cycle);
      bit [7:0] beat_type;
      kv_entry e;
      last_completion_cycle = cycle;
      if (in_record) begin
        record_key(w, last, cycle);
        return;
      end
      beat_type = w[127:120];
      if (w[63:57] != 0 || w[95:80] != 0 || w[119:104] != 0) begin
        kve_log::error($sformatf("completion beat with nonzero reserved bits: %032h", w));
      end
      if (!by_cid.exists(int'(w[15:0]))) begin
        if (dead_cid.exists(int'(w[15:0]))) begin
          kve_log::error($sformatf("completion for CID %04h, which the core reset dropped: %032h", w[15:0], w));
        end else begin
          kve_log::error($sformatf("completion for unknown CID %04h: %032h", w[15:0], w));
        end
        return;
      end
      e = by_cid[int'(w[15:0])];
      if (beat_type == 8'h01) begin
        record_header_beat(e, w, last, cycle);
      end else if (beat_type == 8'h00) begin
        if (!last) begin
          kve_log::error($sformatf("completion without cpl_last: %032h", w));
        end
        complete(e, w, cycle);
      end else begin
        kve_log::error($sformatf("completion beat type %02h: %032h", beat_type, w));
      end
    endfunction

    function void record_header_beat(kv_entry e, bit [127:0] w, bit last, longint cycle);
      if (!e.is_list()) begin
        kve_log::error($sformatf("list record header for a non-list entry %s: %032h", e.describe(), w));
        return;
      end
      if (last) begin
        kve_log::error($sformatf("list record header with cpl_last high: %032h", w));
      end
      if (w[23:16] != ST_OK || w[31:24] != OP_LIST || w[79:64] != 0) begin
        kve_log::error($sformatf("list record header fields: %032h (cid %04h)", w, e.cid));
      end
      if (w[103:96] < 1 || w[103:96] > 16) begin
        kve_log::error($sformatf("list record key length %0d: %032h", w[103:96], w));
      end
      in_record = 1;
      record_list = e;
      record_header = w;
    endfunction

    function bit plausible_location(string name, bit [24:0] loc);
      if (filled.exists(name) && filled[name] == loc) begin
        return 1;
      end
      foreach (outstanding[i]) begin
        if (outstanding[i].is_tracked() && outstanding[i].name == name && outstanding[i].response_seen &&
            outstanding[i].response_status == 0 && outstanding[i].response_location == loc) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void record_key(bit [127:0] w, bit last, longint cycle);
      kv_entry e;
      int length;
      bit [24:0] loc;
      string name;
      e = record_list;
      in_record = 0;
      record_list = null;
      length = int'(record_header[103:96]);
      loc = record_header[56:32];
      if (!last) begin
        kve_log::error($sformatf("list record key beat without cpl_last (cid %04h): %032h", e.cid, w));
      end
      if (length < 1 || length > 16) begin
        return;
      end
      if (w != mask_key(w, length)) begin
        kve_log::error($sformatf("list record key not zero beyond length %0d: %032h", length, w));
      end
      name = key_name(length, w);
      if (prefix_match(length, w, e.length, e.key) == 0) begin
        kve_log::error($sformatf("list record %s does not match prefix %0d:%032h (cid %04h)", name, e.length, e.key, e.cid));
      end
      if (!plausible_location(name, loc)) begin
        kve_log::error($sformatf("list record %s at location %07h, which is not its cached location (cid %04h)", name, loc, e.cid));
      end
      if (e.reported.exists(name)) begin
        kve_log::error($sformatf("list reported %s twice (cid %04h)", name, e.cid));
      end
      e.reported[name] = 1;
      e.records++;
      records_total++;
      if (e.records > int'(e.max_count)) begin
        kve_log::error($sformatf("list sent %0d records, above its maximum %0d (cid %04h)", e.records, e.max_count, e.cid));
      end
    endfunction

    function void check_fields(kv_entry e, bit [127:0] w, bit [7:0] status, bit [7:0] opcode,
                               bit [24:0] loc, bit [15:0] count);
      if (w[23:16] != status || w[31:24] != opcode || w[56:32] != loc || w[79:64] != count || w[103:96] != 0) begin
        kve_log::error($sformatf("completion %032h: expected status %02h opcode %02h location %07h count %0d, got status %02h opcode %02h location %07h count %0d (%s)",
                                 w, status, opcode, loc, count, w[23:16], w[31:24], w[56:32], w[79:64], e.describe()));
      end
    endfunction

    function void retire(kv_entry e, longint cycle);
      e.completed = 1;
      e.complete_cycle = cycle;
      completions++;
      by_cid.delete(int'(e.cid));
      foreach (outstanding[i]) begin
        if (outstanding[i] == e) begin
          outstanding.delete(i);
          break;
        end
      end
    endfunction

    function void complete(kv_entry e, bit [127:0] w, longint cycle);
      bit [24:0] loc;
      bit hit;
      int expect_hit;
      if (kve_log::trace) begin
        kve_log::note($sformatf("completion %032h for %s, %s, fill %0d, set %0d", w, e.describe(),
                                e.request_seen ? $sformatf("response %0d %07h", e.response_status, e.response_location) : "no request",
                                fill_enable, e.index));
      end
      e.seen_status = w[23:16];
      e.seen_location = w[56:32];

      // malformed entries
      if (e.expect_error != 0) begin
        check_fields(e, w, e.expect_error, e.expect_error == ST_FRAMING ? 8'h00 : e.opcode, 25'h0, 16'h0);
        retire(e, cycle);
        return;
      end

      // lists
      if (e.is_list()) begin
        check_fields(e, w, ST_OK, OP_LIST, 25'h0, 16'(e.records));
        if (first_list_close < 0) begin
          first_list_close = cycle;
        end
        foreach (e.list_required[name]) begin
          if (!e.reported.exists(name) && e.records < int'(e.max_count)) begin
            kve_log::error($sformatf("list (cid %04h prefix %0d:%032h) missed cached key %s", e.cid, e.length, e.key, name));
          end
        end
        if (e.exact_list) begin
          foreach (e.reported[name]) begin
            if (!e.list_required.exists(name) && !e.list_optional.exists(name)) begin
              kve_log::error($sformatf("list (cid %04h) reported %s, which was not cached", e.cid, name));
            end
          end
        end
        retire(e, cycle);
        return;
      end

      // same-signature order
      foreach (outstanding[i]) begin
        if (outstanding[i] == e) begin
          break;
        end
        if (outstanding[i].is_tracked() && outstanding[i].signature == e.signature) begin
          kve_log::error($sformatf("%s completed before the earlier same-signature entry %s", e.describe(), outstanding[i].describe()));
        end
      end

      // stores
      if (e.opcode == OP_STORE) begin
        if (!e.request_seen || !e.response_seen) begin
          kve_log::error($sformatf("store completed before its mapping response: %s", e.describe()));
          retire(e, cycle);
          return;
        end
        if (e.response_status == 0) begin
          check_fields(e, w, ST_OK, OP_STORE, e.response_location, 16'h0);
          truth[e.name] = e.response_location;
          filled[e.name] = e.response_location;
          void'(cache.fill(e.length, e.key, e.response_location));
        end else begin
          check_fields(e, w, ST_MAP_ERROR, OP_STORE, 25'h0, 16'h0);
        end
        retire(e, cycle);
        return;
      end

      // retrieve and exist
      hit = !e.request_seen;
      e.seen_hit = hit;
      if (e.predict >= 0) begin
        expect_hit = e.predict;
      end else if (predict_all) begin
        expect_hit = (cache.find(e.length, e.key) >= 0);
      end else begin
        expect_hit = -1;
      end
      if (expect_hit >= 0) begin
        predicted++;
        if (expect_hit != int'(hit)) begin
          kve_log::error($sformatf("%s was a %s, the cache model predicts a %s", e.describe(), hit ? "hit" : "miss",
                                   expect_hit ? "hit" : "miss"));
        end
      end
      if (hit) begin
        hits++;
        hit_count++;
        if (!filled.exists(e.name)) begin
          kve_log::error($sformatf("hit on a key that cannot be cached: %s, completion %032h", e.describe(), w));
        end else begin
          check_fields(e, w, ST_OK, e.opcode, filled[e.name], 16'h0);
        end
        void'(cache.lookup(e.length, e.key, loc, 1));
        if (e.opcode == OP_RETRIEVE) begin
          hit_latency_samples++;
          if (int'(cycle - e.accept_cycle) > retrieve_hit_latency_max) begin
            retrieve_hit_latency_max = int'(cycle - e.accept_cycle);
          end
        end
      end else begin
        misses++;
        miss_count++;
        if (!e.response_seen) begin
          kve_log::error($sformatf("lookup completed before its mapping response: %s", e.describe()));
        end else if (e.response_status == 0) begin
          check_fields(e, w, ST_OK, e.opcode, e.response_location, 16'h0);
          if (e.force_status < 0 && (!truth.exists(e.name) || truth[e.name] != e.response_location)) begin
            kve_log::error($sformatf("lookup of %s was answered with location %07h, but acceptance order gives %s",
                                     e.describe(), e.response_location,
                                     truth.exists(e.name) ? $sformatf("%07h", truth[e.name]) : "not found"));
          end
          if (fill_enable) begin
            filled[e.name] = e.response_location;
            void'(cache.fill(e.length, e.key, e.response_location));
          end
        end else if (e.response_status == 1) begin
          check_fields(e, w, ST_NOT_FOUND, e.opcode, 25'h0, 16'h0);
          if (e.force_status < 0 && truth.exists(e.name)) begin
            kve_log::error($sformatf("lookup of %s was answered not found, but acceptance order gives %07h",
                                     e.describe(), truth[e.name]));
          end
        end else begin
          check_fields(e, w, ST_MAP_ERROR, e.opcode, 25'h0, 16'h0);
        end
      end
      retire(e, cycle);
    endfunction

    // RESETS
    function void core_reset();
      foreach (outstanding[i]) begin
        outstanding[i].dropped = 1;
        dead_cid[int'(outstanding[i].cid)] = 1;
      end
      outstanding.delete();
      by_cid.delete();
      in_record = 0;
      record_list = null;
      cache.clear();
      filled.delete();
      fill_enable = 1;
      clear_registers();
      sync_truth();
    endfunction

    function void cache_cleared();
      cache.clear();
      filled.delete();
    endfunction

    function string summary();
      return $sformatf("completions %0d records %0d hits %0d misses %0d predicted %0d outstanding %0d",
                       completions, records_total, hits, misses, predicted, outstanding.size());
    endfunction
  endclass

endpackage
