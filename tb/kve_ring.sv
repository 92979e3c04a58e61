`timescale 1ns/1ps

package kve_ring_pkg;

  import kve_ref_pkg::*;

  localparam bit [6:0] NODE_ID = 7'h01;

  function automatic string bytes_text(bit [7:0] b[$]);
    string s;
    s = "";
    foreach (b[i]) begin
      s = {s, $sformatf("%02h ", b[i])};
    end
    return s;
  endfunction

  class ring_frame;
    bit [7:0] bytes[$];
    bit [7:0] out[$];
    int gap;
    longint start_cycle;
    bit done;
    bit lost;
    bit tolerant;

    function new();
      gap = 1;
      start_cycle = -1;
      done = 0;
      lost = 0;
      tolerant = 0;
    endfunction

    function bit ours();
      return bytes.size() > 0 && bytes[0][6:0] == NODE_ID;
    endfunction

    function bit is_read();
      return bytes.size() > 0 && bytes[0][7];
    endfunction

    function bit answered();
      return done && !lost && out.size() == 7 && bytes.size() == 7 && out[6][0];
    endfunction

    function bit refused();
      return done && !lost && out.size() == 7 && bytes.size() == 7 && out[6][1];
    endfunction

    function bit [31:0] data();
      return {out[5], out[4], out[3], out[2]};
    endfunction

  endclass


  // Ring master and next node: sends frames on ring_in, checks that ring_out
  // repeats every byte two ring cycles later and collects the answers.
  class ring_master;
    ring_frame txq[$];
    ring_frame sending;
    int position;
    int idle_left;
    ring_frame inflight[$];

    bit hist_frame[$];
    bit [7:0] hist_data[$];
    ring_frame hist_owner[$];
    bit hist_first[$];

    longint cycle;
    longint check_from;
    longint first_out;
    bit rx_on;
    bit [7:0] rx[$];
    ring_frame rx_owner;
    bit rx_tolerant;

    function new();
      cycle = 0;
      check_from = 1 << 30;
      first_out = -1;
      sending = null;
      position = 0;
      idle_left = 0;
      rx_on = 0;
      rx_owner = null;
    endfunction

    function bit idle();
      if (sending != null) begin
        return 0;
      end
      return txq.size() == 0 && inflight.size() == 0;
    endfunction

    // Values for the ring cycle that follows
    function void drive(output bit [7:0] data, output bit frame, input bit hold);
      ring_frame owner;
      bit first;
      cycle++;
      owner = null;
      first = 0;
      if (sending == null) begin
        if (idle_left == 0 && txq.size() > 0 && !hold) begin
          sending = txq.pop_front();
          position = 0;
          sending.start_cycle = cycle;
          if (cycle < check_from) begin
            sending.tolerant = 1;
          end
          inflight.push_back(sending);
        end
      end
      if (sending != null) begin
        data = sending.bytes[position];
        frame = 1;
        owner = sending;
        first = (position == 0);
        position++;
        if (position == sending.bytes.size()) begin
          idle_left = sending.gap;
          sending = null;
        end
      end else begin
        data = 8'($urandom);
        frame = 0;
        if (idle_left > 0) begin
          idle_left--;
        end
      end
      hist_frame.push_back(frame);
      hist_data.push_back(data);
      hist_owner.push_back(owner);
      hist_first.push_back(first);
      while (hist_frame.size() > 3) begin
        void'(hist_frame.pop_front());
        void'(hist_data.pop_front());
        void'(hist_owner.pop_front());
        void'(hist_first.pop_front());
      end
    endfunction

    // ring_out as sampled before the edge that ends this cycle
    function void observe(logic [7:0] out_data, logic out_frame, bit in_reset);
      bit checking;
      bit expect_frame;
      ring_frame owner;
      bit first;
      if (in_reset) begin
        return;
      end
      if (hist_frame.size() < 3) begin
        return;
      end
      expect_frame = hist_frame[0];
      owner = hist_owner[0];
      first = hist_first[0];
      checking = (cycle - 2 >= check_from);
      if (checking && out_frame !== expect_frame) begin
        kve_log::error($sformatf("ring_out_frame %b two ring cycles after ring_in_frame %b (ring cycle %0d)", out_frame, expect_frame, cycle));
      end
      if (out_frame === 1'b1 && first_out < 0) begin
        first_out = cycle;
      end
      if (out_frame === 1'b1) begin
        if (checking && $isunknown(out_data)) begin
          kve_log::error($sformatf("ring_out_data unknown in a frame (ring cycle %0d)", cycle));
        end
        if (!rx_on) begin
          rx_on = 1;
          rx = {};
          rx_owner = first ? owner : null;
          rx_tolerant = !checking;
        end
        rx.push_back(out_data);
      end else if (rx_on) begin
        rx_on = 0;
        finish();
      end
    endfunction

    function void finish();
      ring_frame f;
      int n;
      bit change_ok;

      f = rx_owner;
      rx_owner = null;
      if (f == null) begin
        if (!rx_tolerant) begin
          kve_log::error($sformatf("ring_out frame with no matching ring_in frame: %s", bytes_text(rx)));
        end
        return;
      end
      f.out = rx;
      f.done = 1;
      foreach (inflight[i]) begin
        if (inflight[i] == f) begin
          inflight.delete(i);
          break;
        end
      end
      if (f.tolerant || rx_tolerant) begin
        f.tolerant = 1;
        return;
      end
      if (rx.size() != f.bytes.size()) begin
        kve_log::error($sformatf("ring frame of %0d bytes came out with %0d: in %s out %s", f.bytes.size(), rx.size(),
                                 bytes_text(f.bytes), bytes_text(rx)));
        return;
      end
      n = rx.size();
      for (int i = 0; i < n; i++) begin
        change_ok = 0;
        if (f.ours() && n == 7 && f.is_read() && i >= 2) begin
          change_ok = 1;
        end
        if (f.ours() && n == 7 && !f.is_read() && i == 6) begin
          change_ok = 1;
        end
        // A read of the wrong length cannot be told apart before its data
        // bytes leave, so those bytes may carry read data.
        if (f.ours() && n != 7 && f.is_read() && i >= 2 && i <= 5) begin
          change_ok = 1;
        end
        if (!change_ok && rx[i] != f.bytes[i]) begin
          kve_log::error($sformatf("ring node changed byte %0d of a frame it must pass unchanged: in %s out %s", i,
                                   bytes_text(f.bytes), bytes_text(rx)));
        end
      end
      if (f.ours() && n == 7) begin
        if (f.is_read() && rx[6] != 8'h01) begin
          kve_log::error($sformatf("ring read status %02h, expected 01: in %s out %s", rx[6], bytes_text(f.bytes), bytes_text(rx)));
        end
        if (!f.is_read() && rx[6] != 8'h01 && rx[6] != 8'h02) begin
          kve_log::error($sformatf("ring write status %02h, expected 01 or 02: in %s out %s", rx[6], bytes_text(f.bytes), bytes_text(rx)));
        end
      end
    endfunction

    function void forget(ring_frame f);
      foreach (inflight[i]) begin
        if (inflight[i] == f) begin
          inflight.delete(i);
          break;
        end
      end
    endfunction

    // ring_rst_n asserted: the frames in the node are lost
    function void ring_reset();
      if (sending != null) begin
        sending = null;
      end
      idle_left = 1;
      foreach (inflight[i]) begin
        inflight[i].done = 1;
        inflight[i].lost = 1;
      end
      inflight.delete();
      rx_on = 0;
      rx_owner = null;
      check_from = 1 << 30;
    endfunction

    function void ring_release(int settle);
      check_from = cycle + settle;
      first_out = -1;
    endfunction
  endclass

endpackage
