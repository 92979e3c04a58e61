// Stuck-bit plant that a testbench changes while the SRAM models run.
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

endpackage
