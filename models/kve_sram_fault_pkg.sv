// Stuck-bit plant and enable check that a testbench shares with the SRAM models.
package kve_sram_fault_pkg;

  string macros;      // instance paths as in +kve_stuck_macro
  int stuck_bit;      // taken modulo each macro's width
  bit stuck_value;
  event changed;

  // Replaces the plant of every model, the one from the plusargs included.
  // An empty text clears it.
  task automatic plant(string text, int bit_index, bit value);
    macros = text;
    stuck_bit = bit_index;
    stuck_value = value;
    -> changed;
  endtask

  // ENABLE CHECK
  // The models judge their accesses only while the bench holds the check
  // armed. A bench arms it once its reset has acted and disarms it around
  // every reset it applies and in test mode, so that start states and scan
  // contents are never judged. Arming starts the models' word records afresh.
  bit armed = 1'b0;
  event armed_changed;
  int judged = 0;         // accesses judged while armed
  int violations = 0;
  string reports[$];      // taken and printed by the bench

  // last meta access of each slice, by slice index
  string slice_names[$];
  realtime meta_time[int];
  int meta_address[int];
  bit meta_write[int];

  function automatic void arm(bit on);
    armed = on;
    -> armed_changed;
  endfunction

  function automatic void report(string text);
    violations++;
    reports.push_back(text);
  endfunction

  function automatic int slice_index(string name);
    foreach (slice_names[i]) begin
      if (slice_names[i] == name) begin
        return i;
      end
    end
    slice_names.push_back(name);
    return slice_names.size() - 1;
  endfunction

  function automatic void meta_access(int slice, realtime time_ns, int address, bit write);
    meta_time[slice] = time_ns;
    meta_address[slice] = address;
    meta_write[slice] = write;
  endfunction

  function automatic string access_name(bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  // A key way's access at time_ns must come with a meta access of its slice
  // at the same edge and address, and a write with a meta write.
  function automatic void way_access(string path, int slice, realtime time_ns, int address, bit write);
    string seen;
    judged++;
    if (meta_time.exists(slice) && meta_time[slice] == time_ns && meta_address[slice] == address
        && (meta_write[slice] || !write)) begin
      return;
    end
    if (!meta_time.exists(slice) || meta_time[slice] != time_ns) begin
      seen = "no meta access in that cycle";
    end else begin
      seen = $sformatf("meta %s of set %0d", access_name(meta_write[slice]), meta_address[slice]);
    end
    report($sformatf("%s %s of set %0d at %0.3f ns, %s", path, access_name(write), address, time_ns, seen));
  endfunction

endpackage
