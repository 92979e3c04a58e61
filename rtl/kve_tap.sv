// IEEE 1149.1 test access port with the MBIST and scan configuration registers.
module kve_tap #(
  parameter logic [10:0] JEDEC_ID = 11'h000,
  parameter logic [3:0]  VERSION  = 4'h1
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,        // to the core, held until acknowledged
  input  logic        bist_acknowledge,    // from the core, asynchronous
  input  logic        status_request,      // from the core, asynchronous
  input  logic [31:0] status_data,         // held by the core while status_request is high
  output logic        status_acknowledge,
  output logic [1:0]  scan_config          // 0 for 16 chains, 1 for 4, 2 for 1
);

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE       = 4'h1;
  localparam logic [3:0] MBIST_CTRL   = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  localparam logic [3:0] SCAN_CFG     = 4'hA;

  localparam logic [15:0] PART_NUMBER = 16'h4B56;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;
  logic [1:0]  scan_config_register;
  logic [31:0] status_shadow;
  logic        bist_acknowledge_synced;
  logic        status_request_synced;
  logic [10:0] id_manufacturer;
  logic [3:0]  id_version;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // IDENTIFICATION
  // The manufacturer code and version come from cells that a metal revision
  // can rewire, so synthesis must not fold them into the capture logic.
  kve_id_code #(
    .JEDEC_ID (JEDEC_ID),
    .VERSION  (VERSION)
  ) u_idcode (
    .manufacturer (id_manufacturer),
    .version      (id_version)
  );

  // DATA REGISTERS
  always_comb begin
    case (instruction)
      IDCODE:       data_capture = {id_version, PART_NUMBER, id_manufacturer, 1'b1};
      MBIST_CTRL:   data_capture = {31'b0, bist_request};
      MBIST_STATUS: data_capture = status_shadow;
      SCAN_CFG:     data_capture = {30'b0, scan_config_register};
      default:      data_capture = 32'b0;
    endcase
  end

  // TDI enters at the top bit of the selected register.
  always_comb begin
    case (instruction)
      IDCODE:       data_shifted = {tdi, data_shift[31:1]};
      MBIST_STATUS: data_shifted = {tdi, data_shift[31:1]};
      SCAN_CFG:     data_shifted = {30'b0, tdi, data_shift[1]};
      default:      data_shifted = {31'b0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      data_shift <= 32'b0;
    else if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (state == SHIFT_DR)
      data_shift <= data_shifted;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      scan_config_register <= 2'b00;
    else if (state == UPDATE_DR && instruction == SCAN_CFG)
      scan_config_register <= data_shift[1:0];
  end

  assign scan_config = (scan_config_register == 2'b11) ? 2'b00 : scan_config_register;

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

  // BIST REQUEST TO THE CORE
  // A request is reloaded only after the old acknowledge has fallen. After trst_n the synchronizer
  // shows the true acknowledge again well before the first Update-DR can come.
  kve_sync #(.WIDTH(1), .ASYNCHRONOUS_RESET(1'b1)) u_bist_acknowledge_sync (
    .clock    (tck),
    .reset_n  (trst_n),
    .data_in  (bist_acknowledge),
    .data_out (bist_acknowledge_synced)
  );

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_request <= 1'b0;
    else if (bist_acknowledge_synced)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == MBIST_CTRL && data_shift[0])
      bist_request <= 1'b1;
  end

  // STATUS SHADOW
  kve_sync #(.WIDTH(1), .ASYNCHRONOUS_RESET(1'b1)) u_status_request_sync (
    .clock    (tck),
    .reset_n  (trst_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= status_request_synced;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      status_shadow <= 32'b0;
    else if (status_request_synced && !status_acknowledge)
      status_shadow <= status_data;
  end

endmodule
