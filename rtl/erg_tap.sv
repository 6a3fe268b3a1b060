// Test access port with IDCODE, BYPASS and the memory BIST instructions.
module erg_tap
  import erg_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        run_level,   // MBIST_RUN loaded
  input  logic        core_done,   // from the core clock domain
  input  logic        core_pass,
  input  logic [15:0] core_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [31:0] IDCODE = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};

  tap_state_t state;
  tap_state_t state_next;

  // CONTROLLER
  always_comb begin
    unique case (state)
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
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [IR_W-1:0] ir_shift;
  logic [IR_W-1:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  // The instruction and the run level change on the falling edge in Update-IR and Test-Logic-Reset, as IEEE 1149.1 asks.
  // MBIST_RUN loaded over itself drops the level for one TCK period, so the core ends the old run and starts a new one.
  logic restart;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      run_level <= 1'b0;
      restart <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
      run_level <= 1'b0;
      restart <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
      run_level <= (ir_shift == IR_MBIST_RUN) && !run_level;
      restart <= (ir_shift == IR_MBIST_RUN) && run_level;
    end else if (restart) begin
      run_level <= 1'b1;
      restart <= 1'b0;
    end
  end

  logic select_idcode;
  logic select_status;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_status = (ir == IR_MBIST_RUN) || (ir == IR_MBIST_STATUS);

  // BIST RESULT FROM THE CORE
  logic done_sync;
  logic pass_sync;
  logic [15:0] fail_sync;

  erg_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(core_done),
    .q(done_sync)
  );

  erg_sync u_pass_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(core_pass),
    .q(pass_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_fail_sync
    erg_sync u_sync (
      .clk(tck),
      .rst_n(trst_n),
      .d(core_fail[i]),
      .q(fail_sync[i])
    );
  end

  // The result is taken only after the core's done level has been seen low since MBIST_RUN was loaded, so a scan never
  // returns the result of an earlier run.
  logic run_loaded;
  logic done_seen_low;
  logic status_done;
  logic status_pass;
  logic [15:0] status_fail;

  assign run_loaded = (state == UPDATE_IR) && (ir_shift == IR_MBIST_RUN);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen_low <= 1'b0;
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
    end else if (run_loaded) begin
      done_seen_low <= 1'b0;
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
    end else begin
      if (!done_sync) begin
        done_seen_low <= 1'b1;
      end
      if (done_sync && done_seen_low && !status_done) begin
        status_done <= 1'b1;
        status_pass <= pass_sync;
        status_fail <= fail_sync;
      end
    end
  end

  // DATA REGISTERS
  logic [31:0] idcode_shift;
  logic [STATUS_W-1:0] status_shift;
  logic bypass_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= '0;
      status_shift <= '0;
      bypass_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE;
      status_shift <= {status_fail, status_pass, status_done};
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end else if (select_status) begin
        status_shift <= {tdi, status_shift[STATUS_W-1:1]};
      end else begin
        bypass_shift <= tdi;
      end
    end
  end

  // OUTPUT
  logic dr_out;

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_out;
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
