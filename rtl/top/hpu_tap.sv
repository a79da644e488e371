// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
module hpu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        core_rst_n,
  output logic        mbist_start_request,
  input  logic        mbist_start_acknowledge,
  input  logic        mbist_busy,
  input  logic        mbist_done_flag,
  input  logic [31:0] mbist_fail_map
);

  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE       = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE     = 32'h1A5E_A0F3;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [33:0] data_shift;

  logic        tap_reset_n;
  logic        core_reset_sync_n;
  logic [1:0]  core_reset_delay;
  logic        core_in_reset;
  logic        acknowledge_sync;
  logic        busy_sync;
  logic        done_sync;
  logic [33:0] status_capture;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // TAP RESET
  // trst_n asserts at once and is released two tck edges later, so the state
  // machine stays in Test-Logic-Reset for those edges whatever tms does and
  // its flops never see the release close to a tck edge.
  hpu_reset_sync u_trst_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_reset_n)
  );

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // CORE RESET STATE
  // Two plain flops follow the synchronizer, as on the register port.
  hpu_reset_sync u_core_reset_sync (
    .clk       (tck),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_sync_n)
  );

  always_ff @(posedge tck) begin
    core_reset_delay <= {core_reset_delay[0], !core_reset_sync_n};
  end

  assign core_in_reset = core_reset_delay[1];

  // MBIST STATUS SYNCHRONIZERS
  hpu_sync2 #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (tck),
    .d   ({mbist_start_acknowledge, mbist_busy, mbist_done_flag}),
    .q   ({acknowledge_sync, busy_sync, done_sync})
  );

  // The fail map crosses unsynchronized. It is stable whenever the
  // synchronized done flag is high and is taken only then.
  assign status_capture = {done_sync ? mbist_fail_map : 32'd0, done_sync, busy_sync};

  // DATA REGISTERS
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= {2'b00, IDCODE_VALUE};
        IR_MBIST_CTRL:   data_shift <= {33'd0, mbist_start_request};
        IR_MBIST_STATUS: data_shift <= status_capture;
        default:         data_shift <= 34'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift[31:0] <= {tdi, data_shift[31:1]};
        IR_MBIST_STATUS: data_shift <= {tdi, data_shift[33:1]};
        default:         data_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST START REQUEST
  // A start written while the previous one is still acknowledged is dropped.
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      mbist_start_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || core_in_reset || acknowledge_sync) begin
      mbist_start_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && data_shift[0]) begin
      mbist_start_request <= 1'b1;
    end
  end

  // TDO
  // One falling-edge flop drives the port, so no gate sits behind it. It
  // resets with the state machine, so tdo is known before the first tck edge.
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
