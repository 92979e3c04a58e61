`timescale 1ns/1ps

package kve_host_pkg;

  import kve_ref_pkg::*;

  // Host interface model: sends entries beat by beat on the command stream.
  class host_driver;
    kv_entry pending[$];
    kv_entry current;
    int beat;
    bit valid;
    bit [127:0] data;
    bit last;
    int wait_left;
    int gap_cycles;
    int bubble_permille;
    bit idle_noise;

    int sent_entries;
    longint first_accept;
    longint last_accept;
    longint stall_cycles;
    int dropped_partial;

    function new();
      reset_stats();
      pending = {};
      current = null;
      beat = 0;
      valid = 0;
      data = '0;
      last = 0;
      wait_left = 0;
      gap_cycles = 0;
      bubble_permille = 0;
      idle_noise = 1;
      dropped_partial = 0;
    endfunction

    function void reset_stats();
      sent_entries = 0;
      first_accept = -1;
      last_accept = -1;
      stall_cycles = 0;
    endfunction

    function bit busy();
      if (current != null) begin
        return 1;
      end
      return pending.size() > 0;
    endfunction

    // Values for the cycle ending at edge `cycle`
    function void drive(longint cycle);
      if (!valid) begin
        // Nested: Verilator 5.046 folds a null test and a zero test joined by && into one wrong compare
        if (current == null) begin
          if (pending.size() > 0 && cycle >= pending[0].start_cycle) begin
            current = pending.pop_front();
            beat = 0;
          end
        end
        if (current != null) begin
          if (wait_left > 0) begin
            wait_left--;
          end else begin
            valid = 1;
          end
        end
      end
      if (valid) begin
        data = current.beats[beat];
        last = (beat == current.beats.size() - 1);
      end else begin
        if (idle_noise) begin
          data = {$urandom, $urandom, $urandom, $urandom};
          last = $urandom_range(0, 1);
        end else begin
          last = 0;
        end
      end
    endfunction

    // Beat transferred at edge `cycle`; returns the entry on its last beat
    function kv_entry transfer(longint cycle);
      kv_entry done;
      done = null;
      if (beat == 0) begin
        current.first_cycle = cycle;
      end
      valid = 0;
      if (beat == current.beats.size() - 1) begin
        current.accept_cycle = cycle;
        done = current;
        current = null;
        beat = 0;
        wait_left = gap_cycles;
        sent_entries++;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
      end else begin
        beat++;
        if (bubble_permille > 0 && $urandom_range(0, 999) < bubble_permille) begin
          wait_left = $urandom_range(1, 3);
        end
      end
      return done;
    endfunction

    // Core reset: framing restarts at beat 0, a partly sent entry is lost
    function void core_reset();
      if (current != null) begin
        if (beat > 0) begin
          current.dropped = 1;
          dropped_partial++;
          current = null;
          valid = 0;
        end
      end
      beat = 0;
      wait_left = 0;
    endfunction
  endclass

endpackage
