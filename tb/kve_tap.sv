`timescale 1ns/1ps

package kve_tap_pkg;

  import kve_ref_pkg::*;

  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [3:0] IR_SCAN_CFG = 4'hA;
  localparam bit [3:0] IR_BYPASS = 4'hF;

  localparam bit [3:0] IDCODE_VERSION = 4'h1;
  localparam bit [15:0] IDCODE_PART = 16'h4B56;
  localparam bit [10:0] IDCODE_MANUFACTURER = 11'h000;
  localparam bit [31:0] STATUS_DRAINING = 32'h1;
  localparam bit [31:0] STATUS_RUNNING = 32'h2;
  localparam bit [31:0] STATUS_DONE = 32'h4;
  localparam bit [31:0] STATUS_PASS = 32'h8;

  localparam bit [15:0] PROBE_MARKER = 16'hC5A3;

  function automatic string instruction_row(bit [3:0] code);
    case (code)
      IR_IDCODE: return "Instructions, 0x1 IDCODE";
      IR_MBIST_CTRL: return "Instructions, 0x8 MBIST_CTRL";
      IR_MBIST_STATUS: return "Instructions, 0x9 MBIST_STATUS";
      IR_SCAN_CFG: return "Instructions, 0xA SCAN_CFG";
      default: return $sformatf("Instructions, 0x%h BYPASS", code);
    endcase
  endfunction

  // A failed check of the TAP map: counted with the bench's errors, and
  // $error so that the run ends with a failing exit status
  function automatic void map_error(string row, string message);
    kve_log::error($sformatf("TAP map, %s: %s", row, message));
    $error("TAP map, %s: %s", row, message);
  endfunction

  // Macro whose fail bit is MBIST_STATUS bit b, by its instance below boreray_kve
  function automatic string fail_macro(int b);
    string macros[5] = '{"u_sram_way_0", "u_sram_way_1", "u_sram_way_2", "u_sram_way_3", "u_sram_meta"};
    if (b >= 4 && b <= 23) begin
      return $sformatf("u_slice_%0d.%s", (b - 4) / 5, macros[(b - 4) % 5]);
    end
    case (b)
      24: return "u_staging";
      25: return "u_list_contexts";
      default: return "";
    endcase
  endfunction

  function automatic string status_field(int b);
    case (b)
      0: return "MBIST_STATUS bit 0 DRAINING";
      1: return "MBIST_STATUS bit 1 RUNNING";
      2: return "MBIST_STATUS bit 2 DONE";
      3: return "MBIST_STATUS bit 3 PASS";
      default: begin
        if (b >= 4 && b <= 25) begin
          return $sformatf("MBIST_STATUS bit %0d %s failed", b, fail_macro(b));
        end
        return $sformatf("MBIST_STATUS bit %0d zero", b);
      end
    endcase
  endfunction

  // Every field in which a status word differs from the expected one
  function automatic string status_difference(bit [31:0] seen, bit [31:0] expected);
    string text;
    text = "";
    for (int b = 0; b < 32; b++) begin
      if (seen[b] != expected[b]) begin
        text = {text, (text == "") ? "" : ", ", $sformatf("%s is %b", status_field(b), seen[b])};
      end
    end
    return text;
  endfunction

  // Length of a register from a scan that shifted sent[bits-1:0] in and
  // got[bits-1:0] out, as the first offset at which the sent bits come back
  // over at least least bits, or 0 when they never do
  function automatic int shifted_length(bit [63:0] sent, bit [63:0] got, int bits, int least);
    bit same;
    for (int length = 1; length <= bits - least; length++) begin
      same = 1;
      for (int i = 0; i < bits - length; i++) begin
        if (got[length + i] != sent[i]) begin
          same = 0;
        end
      end
      if (same) begin
        return length;
      end
    end
    return 0;
  endfunction

  function automatic int next_state(int s, bit tms);
    case (s)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return tms ? SELECT_DR : RTI;
      default: return TLR;
    endcase
  endfunction

  // TAP master: one operation (TMS, TDI, capture flag) per TCK cycle, driven
  // on the falling edge; TDO is sampled before the next rising edge.
  class tap_driver;
    int state;
    bit op_tms[$];
    bit op_tdi[$];
    bit op_capture[$];
    bit captured[$];
    bit aborted;
    bit [3:0] instruction;
    bit [3:0] shift_ir;
    bit pending_capture;
    bit last_tdo;
    bit last_tdo_valid;

    realtime last_negedge;
    realtime last_update_dr;
    realtime last_update_ir;
    int dr_updates;
    int ir_updates;
    bit [3:0] update_dr_instruction;
    int cycles;

    function new();
      state = TLR;
      aborted = 0;
      instruction = IR_IDCODE;
      dr_updates = 0;
      ir_updates = 0;
      cycles = 0;
      last_tdo_valid = 0;
      pending_capture = 0;
    endfunction

    function bit idle();
      return op_tms.size() == 0;
    endfunction

    function void push(bit tms, bit tdi, bit capture);
      op_tms.push_back(tms);
      op_tdi.push_back(tdi);
      op_capture.push_back(capture);
    endfunction

    // Test-Logic-Reset from a trst_n pulse that ended while TCK was stopped:
    // the operations queued since then stay
    function void state_reset();
      state = TLR;
      instruction = IR_IDCODE;
      pending_capture = 0;
      last_tdo_valid = 0;
    endfunction

    // Test-Logic-Reset, asynchronous through trst_n
    function void tap_reset();
      if (op_tms.size() > 0) begin
        aborted = 1;
      end
      op_tms.delete();
      op_tdi.delete();
      op_capture.delete();
      state = TLR;
      instruction = IR_IDCODE;
      pending_capture = 0;
      last_tdo_valid = 0;
    endfunction

    // Falling edge: the update of the state entered at the last rising edge
    // happens now; returns the values to drive
    function void falling(realtime now, output bit tms, output bit tdi);
      cycles++;
      last_negedge = now;
      if (state == UPDATE_DR) begin
        dr_updates++;
        last_update_dr = now;
        update_dr_instruction = instruction;
      end
      if (state == UPDATE_IR) begin
        ir_updates++;
        last_update_ir = now;
      end
      if (op_tms.size() > 0) begin
        tms = op_tms.pop_front();
        tdi = op_tdi.pop_front();
        pending_capture = op_capture.pop_front();
      end else begin
        tms = (state == TLR) ? 1'b1 : 1'b0;
        if (state == SHIFT_DR || state == SHIFT_IR || state == PAUSE_DR || state == PAUSE_IR) begin
          tms = 1'b0;
        end
        tdi = 1'b0;
        pending_capture = 0;
      end
    endfunction

    // TDO sampled after the falling edge; then the state for the next rising edge
    function void sampled(logic tdo, bit tms, bit tdi);
      bool_check(tdo);
      if (pending_capture) begin
        captured.push_back(tdo === 1'b1);
      end
      if (state == CAPTURE_IR) begin
        shift_ir = 4'b0001;
      end
      if (state == SHIFT_IR) begin
        shift_ir = {tdi, shift_ir[3:1]};
      end
      if (state == UPDATE_IR) begin
        instruction = shift_ir;
      end
      state = next_state(state, tms);
      if (state == TLR) begin
        instruction = IR_IDCODE;
      end
      last_tdo = tdo;
      last_tdo_valid = 1;
    endfunction

    function void bool_check(logic tdo);
      if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        map_error("tdo outside Shift-IR and Shift-DR", $sformatf("tdo is %b in TAP state %0d, expected a driven 0", tdo, state));
      end
      if ((state == SHIFT_DR || state == SHIFT_IR) && $isunknown(tdo)) begin
        map_error("tdo in Shift-IR and Shift-DR", $sformatf("tdo is %b while shifting (TAP state %0d)", tdo, state));
      end
    endfunction

    // TDO sampled after the rising edge must not have moved
    function void after_rising(logic tdo);
      if (last_tdo_valid && tdo !== last_tdo) begin
        map_error("tdo changes on the falling edge", $sformatf("tdo changed from %b to %b on a rising edge of tck", last_tdo, tdo));
      end
    endfunction
  endclass

endpackage
