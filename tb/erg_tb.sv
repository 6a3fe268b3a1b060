`timescale 1ns/1ps

module erg_tb;

  // CLOCKS
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;

  real clk_period = 8.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #1.3;
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #11.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Rising edge n of clk is cycle n, and the cycle number holds until the next rising edge. It is taken from
  // the time, so that processes on either edge read it without a race.
  function automatic longint cycle_now();
    return longint'($floor(($realtime - 1.3) / clk_period + 0.25));
  endfunction

  // PORTS
  logic        rst_n = 1'b1;
  logic        ain_valid = 1'b0;
  logic        ain_ready;
  logic [23:0] ain_data = '0;
  logic [2:0]  ain_index = '0;
  logic        fout_valid;
  logic        fout_ready = 1'b0;
  logic [23:0] fout_data;
  logic [3:0]  fout_index;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  erg dut (
    .clk(clk),
    .rst_n(rst_n),
    .ain_valid(ain_valid),
    .ain_ready(ain_ready),
    .ain_data(ain_data),
    .ain_index(ain_index),
    .fout_valid(fout_valid),
    .fout_ready(fout_ready),
    .fout_data(fout_data),
    .fout_index(fout_index),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pready(pready),
    .prdata(prdata),
    .pslverr(pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "render";
  string case_name = "";
  int unsigned seed = 1;
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish(0);
  endtask

  function automatic void report(string message);
    errors++;
    $display("ERROR [%s case=%s %0.1f ns cycle %0d] %s", test_name, case_name, $realtime, cycle_now(), message);
  endfunction

  int max_errors = 20;
  always @(posedge clk) if (errors >= max_errors && !finished) finish_run();

  // xorshift, so that every simulator draws the same sequence
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    if (limit == 0) return 0;
    return rand32() % limit;
  endfunction

  // wait a random time inside one clk period, away from both edges
  task automatic random_phase();
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'(rand_below(1000)) / 1000.0));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // RESET TRACKING
  int rst_edges = 0;          // clk rising edges since rst_n rose
  int presetn_edges = 0;
  bit rst_applied = 1'b0;
  bit presetn_applied = 1'b0;
  bit trst_applied = 1'b0;
  int core_resets = 0;

  // BOOKKEEPING
  bit pace_frames = 1'b0;
  bit ain_gaps = 1'b0;
  bit traffic_abort = 1'b0;
  bit traffic_running = 1'b0;
  longint last_first_cycle = -100000;
  localparam int FRAMES_MAX = 4096;
  longint frame_first_cycle [FRAMES_MAX];
  real    frame_first_time [FRAMES_MAX];
  longint frame_last_cycle [FRAMES_MAX];
  longint frame_offer_cycle [FRAMES_MAX];
  int     frames_closed = 0;          // index-7 samples accepted
  int     frames_since_reset = 0;
  bit     frame_open = 1'b0;
  int     block_frame = 0;            // input frame of the next output block
  int     outputs_since_reset = 0;
  int     outputs_total = 0;
  int     blocks_total = 0;
  int     next_index = 0;
  longint max_latency = 0;
  int     latency_from = 0;
  int     latency_to = FRAMES_MAX;
  longint max_latency_window = 0;
  longint max_first_wait = 0;

  always @(negedge rst_n) begin
    core_resets++;
    frames_since_reset = 0;
    outputs_since_reset = 0;
    frame_open = 1'b0;
    next_index = 0;
    block_frame = frames_closed;
    if (traffic_running) traffic_abort = 1'b1;
  end

  // EXPECTED STREAM
  localparam int OPS_MAX = 65536;
  localparam int EXPECT_MAX = 65536;
  localparam logic [31:0] EMPTY_WORD = 32'hEEEE_EEEE;
  localparam logic [31:0] RESET_MARKER = 32'hFFFF_FFFF;

  logic [31:0] ops [OPS_MAX];
  logic [31:0] expect_words [EXPECT_MAX];
  int expect_count = 0;
  int expect_ptr = 0;

  typedef enum int {CHECK_ORDER, CHECK_MODEL, CHECK_CAPTURE} check_mode_t;
  check_mode_t check_mode = CHECK_ORDER;

  localparam int CAPTURE_MAX = 1024;
  logic [27:0] capture_words [CAPTURE_MAX];
  int capture_count = 0;

  function automatic void accept_output(logic [3:0] index, logic [23:0] data);
    logic [31:0] seen;
    longint latency;
    seen = {4'h0, index, data};
    if (int'(index) != next_index)
      report($sformatf("fout_index out of order: expected %0d, seen %0d (output %0d since reset)",
                       next_index, index, outputs_since_reset));
    next_index = (int'(index) + 1) % 16;
    outputs_since_reset++;
    outputs_total++;

    case (check_mode)
      CHECK_MODEL: begin
        if (expect_ptr >= expect_count) begin
          report($sformatf("unexpected feed sample index %0d data %06h after the end of the expected stream",
                           index, data));
        end else if (expect_words[expect_ptr] == RESET_MARKER) begin
          report($sformatf("feed sample index %0d data %06h where the expected stream has a core reset marker (word %0d)",
                           index, data, expect_ptr));
        end else begin
          if (expect_words[expect_ptr] !== seen)
            report($sformatf("feed mismatch at expected word %0d (frame %0d feed %0d): expected index %0d data %06h, seen index %0d data %06h",
                             expect_ptr, block_frame, expect_words[expect_ptr][27:24],
                             expect_words[expect_ptr][27:24], expect_words[expect_ptr][23:0], index, data));
          expect_ptr++;
        end
      end
      CHECK_CAPTURE: begin
        if (capture_count < CAPTURE_MAX) capture_words[capture_count] = seen[27:0];
        capture_count++;
      end
      default: ;
    endcase

    if (index == 4'd15) begin
      blocks_total++;
      if (block_frame < frames_closed && block_frame < FRAMES_MAX) begin
        latency = cycle_now() - frame_last_cycle[block_frame];
        if (latency > max_latency) max_latency = latency;
        if (block_frame >= latency_from && block_frame <= latency_to && latency > max_latency_window)
          max_latency_window = latency;
      end
      block_frame++;
    end
  endfunction

  // FEED PORT
  // fout_ready is driven on the falling edge; the handshake and the protocol are checked on the rising edge
  bit fout_random = 1'b0;
  int fout_ready_percent = 100;
  int fout_hold = 0;                 // cycles left with fout_ready forced low
  bit fout_hold_level = 1'b0;        // fout_ready low until cleared
  int fout_hold_from = -1;           // fout_ready low once this many samples are taken
  int stall_at_output [4] = '{-1, -1, -1, -1};
  int stall_length [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    if (fout_hold > 0) fout_hold--;
    for (int i = 0; i < 4; i++) begin
      if (stall_at_output[i] >= 0 && outputs_total == stall_at_output[i]) begin
        fout_hold = stall_length[i];
        stall_at_output[i] = -1;
      end
    end
    if (fout_hold_from >= 0 && outputs_total >= fout_hold_from) fout_hold_level = 1'b1;
    if (fout_hold > 0 || fout_hold_level) fout_ready = 1'b0;
    else if (fout_random) fout_ready = (rand_below(100) < fout_ready_percent);
    else fout_ready = 1'b1;
  end

  bit          fout_pending = 1'b0;
  logic [27:0] fout_pending_word;

  // with test_mode high the reset synchronizers follow the pin, so there is no release delay to allow for
  always @(posedge clk) begin
    if (!rst_n || (rst_edges < 2 && test_mode !== 1'b1)) begin
      if (rst_applied && fout_valid !== 1'b0)
        report($sformatf("fout_valid is %b during rst_n or before its synchronized release", fout_valid));
      if (rst_applied && ain_ready !== 1'b0)
        report($sformatf("ain_ready is %b during rst_n or before its synchronized release", ain_ready));
      fout_pending = 1'b0;
    end else begin
      if ($isunknown(fout_valid)) report("fout_valid is unknown after reset");
      if ($isunknown(ain_ready)) report("ain_ready is unknown after reset");
      if (fout_pending) begin
        if (fout_valid !== 1'b1)
          report($sformatf("fout_valid fell before the offered sample (index %0d data %06h) was taken",
                           fout_pending_word[27:24], fout_pending_word[23:0]));
        else if ({fout_index, fout_data} !== fout_pending_word)
          report($sformatf("offered feed sample changed before it was taken: index %0d data %06h became index %0d data %06h",
                           fout_pending_word[27:24], fout_pending_word[23:0], fout_index, fout_data));
      end
      if (fout_valid === 1'b1 && $isunknown({fout_index, fout_data}))
        report("fout_data or fout_index unknown while fout_valid is high");
      if (fout_valid === 1'b1 && fout_ready === 1'b1) accept_output(fout_index, fout_data);
      fout_pending = (fout_valid === 1'b1) && (fout_ready !== 1'b1);
      fout_pending_word = {fout_index, fout_data};
    end
    if (!rst_n) rst_edges = 0;
    else if (rst_edges < 1000) rst_edges++;
  end

  // AUDIO INPUT

  // Offers one sample, held until accepted; enters and leaves just after a falling edge of clk.
  task automatic send_sample(input logic [2:0] index, input logic [23:0] data, output bit aborted);
    longint offered;
    aborted = 1'b0;
    if (traffic_abort) begin
      aborted = 1'b1;
      ain_valid = 1'b0;
      return;
    end
    ain_valid = 1'b1;
    ain_index = index;
    ain_data = data;
    offered = cycle_now();
    forever begin
      @(posedge clk);
      if (ain_ready === 1'b1 && rst_n === 1'b1) begin
        if (!frame_open) begin
          frame_open = 1'b1;
          if (frames_closed < FRAMES_MAX) begin
            frame_first_cycle[frames_closed] = cycle_now();
            frame_first_time[frames_closed] = $realtime;
            frame_offer_cycle[frames_closed] = offered;
          end
          if (cycle_now() - offered > max_first_wait) max_first_wait = cycle_now() - offered;
          last_first_cycle = cycle_now();
        end
        if (index == 3'd7) begin
          if (frames_closed < FRAMES_MAX) frame_last_cycle[frames_closed] = cycle_now();
          frames_closed++;
          frames_since_reset++;
          frame_open = 1'b0;
        end
        @(negedge clk);
        break;
      end
      @(negedge clk);
      if (traffic_abort) begin
        aborted = 1'b1;
        ain_valid = 1'b0;
        break;
      end
    end
  endtask

  // Offers a frame's words {index, data}, starting at a falling edge of clk.
  task automatic send_frame(input int count, input logic [31:0] words [], output bit aborted);
    aborted = 1'b0;
    @(negedge clk);
    if (pace_frames) begin
      while (cycle_now() + 1 < last_first_cycle + 1302) @(negedge clk);
    end
    for (int i = 0; i < count; i++) begin
      send_sample(words[i][26:24], words[i][23:0], aborted);
      if (aborted) return;
      if (ain_gaps && rand_below(100) < 25) begin
        ain_valid = 1'b0;
        wait_cycles(1 + int'(rand_below(6)));
      end
    end
    ain_valid = 1'b0;
  endtask

  task automatic drain(input longint timeout_cycles);
    longint start;
    start = cycle_now();
    while (outputs_since_reset < 16 * frames_since_reset) begin
      @(negedge clk);
      if (cycle_now() - start > timeout_cycles) begin
        report($sformatf("drain timed out: %0d feed samples received since reset, %0d expected for %0d frames",
                         outputs_since_reset, 16 * frames_since_reset, frames_since_reset));
        return;
      end
    end
  endtask

  // AIN READY CHECKS
  always @(posedge clk) begin
    if (rst_n && rst_edges >= 2 && rst_applied && $isunknown(ain_ready)) report("ain_ready unknown");
  end

  // APB
  bit apb_busy = 1'b0;
  int apb_max_wait = 0;

  // One transfer. Unless immediate is set, it starts at the next falling edge of pclk.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output int waits,
                            output bit aborted, input bit immediate = 1'b0, input int wait_limit = 200);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    if (!immediate) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    rdata = '0;
    err = 1'b0;
    waits = 0;
    aborted = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        err = pslverr;
        if ($isunknown(pslverr)) report("pslverr unknown when pready is high");
        if (!write && $isunknown(prdata)) report($sformatf("prdata unknown reading %03h", addr));
        break;
      end
      if ($isunknown(pready)) report("pready unknown after reset");
      waits++;
      if (waits > wait_limit) begin
        report($sformatf("APB %s at %03h: pready low for more than %0d cycles", write ? "write" : "read", addr,
                         wait_limit));
        aborted = 1'b1;
        break;
      end
    end
    if (waits > apb_max_wait) apb_max_wait = waits;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  function automatic bit apb_mapped(logic [11:0] addr);
    if (addr[1:0] != 2'b00) return 1'b0;
    if (addr <= 12'h018) return 1'b1;
    if (addr >= 12'h020 && addr <= 12'h028) return 1'b1;
    if (addr >= 12'h040 && addr < 12'h0C0) return addr[3:2] != 2'b11;
    if (addr >= 12'h0C0 && addr <= 12'h0D4) return 1'b1;
    return 1'b0;
  endfunction

  // writable bits of a read-write register
  function automatic logic [31:0] apb_rw_mask(logic [11:0] addr);
    if (!apb_mapped(addr)) return '0;
    if (addr == 12'h00C) return 32'h0000_000F;
    if (addr >= 12'h010 && addr < 12'h0C0) return 32'h0000_FFFF;
    if (addr >= 12'h0C0) return 32'h0000_7FFF;
    return '0;
  endfunction

  function automatic bit apb_write_error(logic [11:0] addr);
    return !apb_mapped(addr) || addr == 12'h000 || addr == 12'h004;
  endfunction

  function automatic logic [31:0] apb_reset_value(logic [11:0] addr);
    if (addr == 12'h000) return 32'h4552_4701;
    if (addr == 12'h00C) return 32'h0000_0004;
    return '0;
  endfunction

  int commits_in_pass = 0;
  bit track_commit_pass = 1'b0;

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit aborted);
    logic [31:0] rdata;
    logic err;
    int waits;
    apb_access(1'b1, addr, data, rdata, err, waits, aborted);
    if (!aborted && err !== apb_write_error(addr))
      report($sformatf("APB write %03h = %08h: pslverr %b, expected %b", addr, data, err, apb_write_error(addr)));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit aborted);
    logic err;
    int waits;
    apb_access(1'b0, addr, '0, data, err, waits, aborted);
  endtask

  task automatic apb_read_check(input logic [11:0] addr, input logic [31:0] expected, input logic expected_err);
    logic [31:0] rdata;
    logic err;
    int waits;
    bit aborted;
    apb_access(1'b0, addr, '0, rdata, err, waits, aborted);
    if (aborted) return;
    if (rdata !== expected || err !== expected_err)
      report($sformatf("APB read %03h: prdata %08h pslverr %b, expected %08h pslverr %b", addr, rdata, err,
                       expected, expected_err));
  endtask

  task automatic wait_commit(input longint timeout_cycles = 20000);
    logic [31:0] status;
    bit aborted;
    longint start;
    start = cycle_now();
    forever begin
      apb_read(12'h004, status, aborted);
      if (!aborted && status[1:0] == 2'b00) break;
      if (cycle_now() - start > timeout_cycles) begin
        report($sformatf("commit not fetched: STATUS %08h after %0d cycles", status, cycle_now() - start));
        break;
      end
    end
  endtask

  // pclk rising edges since presetn rose
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (presetn_applied && pready !== 1'b0) report($sformatf("pready is %b during presetn", pready));
      presetn_edges = 0;
    end else begin
      if (presetn_applied && $isunknown(pready)) report("pready unknown after reset");
      if (presetn_applied && $isunknown(pslverr)) report("pslverr unknown after reset");
      if (presetn_edges < 1000) presetn_edges++;
    end
  end

  // TAP
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR:      return mode ? TLR : RTI;
      RTI:      return mode ? SEL_DR : RTI;
      SEL_DR:   return mode ? SEL_IR : CAP_DR;
      CAP_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR:   return mode ? SEL_DR : RTI;
      SEL_IR:   return mode ? TLR : CAP_IR;
      CAP_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      UPD_IR:   return mode ? SEL_DR : RTI;
      default:  return TLR;
    endcase
  endfunction

  // reference controller: tdo_en must show Shift-IR and Shift-DR of the state before each rising edge
  tap_state_t tap_model = TLR;
  bit tap_model_valid = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_model = TLR;
      tap_model_valid = 1'b1;
    end else if (tap_model_valid) begin
      if (tdo_en !== ((tap_model == SHIFT_DR) || (tap_model == SHIFT_IR)))
        report($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_model.name()));
      tap_model = tap_next(tap_model, tms);
    end
  end

  always @(posedge tck) begin
    if (trst_n === 1'b0 && tdo_en !== 1'b0) report($sformatf("tdo_en is %b during trst_n", tdo_en));
  end

  bit tap_busy = 1'b0;
  bit tap_aborted = 1'b0;

  task automatic tap_lock();
    while (tap_busy) @(negedge tck);
    tap_busy = 1'b1;
    tap_aborted = 1'b0;
  endtask

  task automatic tap_unlock();
    tap_busy = 1'b0;
  endtask

  // the host follows its own TMS sequence; the monitor above runs independently of it
  tap_state_t tap_host = TLR;

  always @(negedge trst_n) tap_host = TLR;

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (trst_n !== 1'b1) begin
      tap_aborted = 1'b1;
      tap_host = TLR;
    end else begin
      tap_host = tap_next(tap_host, mode);
    end
  endtask

  task automatic tap_to_idle();
    logic unused;
    if (tap_host != RTI) begin
      if (tap_host != TLR) repeat (5) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle; the captured value is checked
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_to_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (!tap_aborted && captured !== 4'b0001)
      report($sformatf("IR capture %b, expected 0001", captured));
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    tap_to_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  localparam logic [31:0] IDCODE = {4'h1, 16'h0E46, 11'h000, 1'b1};
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_lock();
    tap_shift_ir(code, captured);
    tap_unlock();
  endtask

  task automatic tap_check_idcode(input string where);
    logic [63:0] data;
    tap_lock();
    tap_shift_dr(32, 64'(rand32()), data);
    tap_unlock();
    if (!tap_aborted && data[31:0] !== IDCODE)
      report($sformatf("IDCODE %08h %s, expected %08h", data[31:0], where, IDCODE));
  endtask

  task automatic tap_status(output logic [17:0] status);
    logic [63:0] data;
    tap_lock();
    tap_shift_dr(18, '0, data);
    tap_unlock();
    status = data[17:0];
  endtask

  // a one-bit scan of the status register reads done alone
  task automatic tap_done_bit(output logic done);
    logic [63:0] data;
    tap_lock();
    tap_shift_dr(1, '0, data);
    tap_unlock();
    done = data[0];
  endtask

  task automatic trst_pulse(input bit exact);
    tap_lock();
    @(negedge tck);
    tms = 1'b1;
    #(TCK_PERIOD * 0.2);
    trst_n = 1'b0;
    trst_applied = 1'b1;
    #(exact ? 2.0 * TCK_PERIOD : (2.0 + real'(rand_below(3))) * TCK_PERIOD);
    trst_n = 1'b1;
    tap_unlock();
  endtask

  // MEMORY BIST
  localparam longint MARCH_OPS = 5120;
  longint bist_load_cycle = 0;
  longint bist_done_cycle = 0;

  // Loads MBIST_RUN and polls done; done may not appear before min_cycles after the load.
  task automatic mbist_start();
    tap_load(IR_MBIST_RUN);
    bist_load_cycle = cycle_now();
  endtask

  task automatic mbist_wait_done(input longint min_cycles, input longint timeout_cycles, input string where);
    logic done;
    logic [17:0] status;
    forever begin
      tap_done_bit(done);
      if (done === 1'b1) break;
      if (cycle_now() - bist_load_cycle > timeout_cycles) begin
        report($sformatf("MBIST done not seen %0d cycles after MBIST_RUN (%s)", cycle_now() - bist_load_cycle, where));
        return;
      end
    end
    bist_done_cycle = cycle_now();
    if (cycle_now() - bist_load_cycle < min_cycles)
      report($sformatf("MBIST done after %0d cycles (%s); March C- alone takes %0d", cycle_now() - bist_load_cycle,
                       where, min_cycles));
    tap_status(status);
    if (status !== {16'h0000, 1'b1, 1'b1})
      report($sformatf("MBIST status fail=%04h pass=%b done=%b (%s), expected fail=0000 pass=1 done=1",
                       status[17:2], status[1], status[0], where));
  endtask

  task automatic mbist_full(input string where);
    mbist_start();
    mbist_wait_done(MARCH_OPS, 40000, where);
    tap_load(IR_BYPASS);
  endtask

  // RESETS
  task automatic core_reset(input bit exact);
    random_phase();
    rst_n = 1'b0;
    rst_applied = 1'b1;
    #(clk_period * (exact ? 4.0 : 4.0 + real'(rand_below(4))));
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input bit exact);
    @(posedge pclk);
    #(PCLK_PERIOD * (0.1 + 0.8 * real'(rand_below(1000)) / 1000.0));
    presetn = 1'b0;
    presetn_applied = 1'b1;
    #(PCLK_PERIOD * (exact ? 4.0 : 4.0 + real'(rand_below(3))));
    presetn = 1'b1;
  endtask

  task automatic wait_ain_ready(input longint timeout_cycles);
    longint start;
    start = cycle_now();
    while (ain_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle_now() - start > timeout_cycles) begin
        report($sformatf("ain_ready not high %0d cycles after reset", timeout_cycles));
        return;
      end
    end
  endtask

  // CASE FILES
  function automatic bit load_case(string name);
    string path;
    for (int i = 0; i < OPS_MAX; i++) ops[i] = EMPTY_WORD;
    for (int i = 0; i < EXPECT_MAX; i++) expect_words[i] = EMPTY_WORD;
    path = {"tests/cases/", name, ".ops.hex"};
    $readmemh(path, ops);
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expect_words);
    expect_count = 0;
    while (expect_count < EXPECT_MAX && expect_words[expect_count] !== EMPTY_WORD) expect_count++;
    if (ops[0] === EMPTY_WORD) begin
      report($sformatf("case %s: no operations read from tests/cases/%s.ops.hex", name, name));
      return 1'b0;
    end
    $display("case %s: %0d expected feed words", name, expect_count);
    return 1'b1;
  endfunction

  // info file: "name value" lines
  int window_first = -1;
  int window_last = -1;

  function automatic void load_info(string name);
    int fd;
    string line;
    string key;
    int value;
    fd = $fopen({"tests/cases/", name, ".info.txt"}, "r");
    if (fd == 0) begin
      report($sformatf("no tests/cases/%s.info.txt", name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "window_first") window_first = value;
        if (key == "window_last") window_last = value;
      end
    end
    $fclose(fd);
  endfunction

  // CASE DRIVER
  bit stall_mbist_entry = 1'b0;     // the first MBIST runs with a feed frame half taken and stalled
  bit case_done = 1'b0;

  task automatic run_case();
    int pc;
    logic [31:0] opcode;
    logic [31:0] words [];
    bit aborted;
    int count;
    logic [31:0] rdata;
    logic err;
    int waits;
    logic [31:0] status;

    pc = 0;
    check_mode = CHECK_MODEL;
    expect_ptr = 0;
    forever begin
      if (pc >= OPS_MAX - 8) begin
        report("operation list runs past its end");
        return;
      end
      opcode = ops[pc];
      pc++;
      case (opcode)
        32'h01: begin
          count = int'(ops[pc]);
          pc++;
          words = new[count];
          for (int i = 0; i < count; i++) words[i] = ops[pc + i];
          pc += count;
          send_frame(count, words, aborted);
        end
        32'h02: begin
          wait_cycles(int'(ops[pc]));
          pc++;
        end
        32'h03: begin
          if (track_commit_pass && ops[pc][11:0] == 12'h008) begin
            apb_read(12'h004, status, aborted);
            if (status[2]) commits_in_pass++;
          end
          apb_write(ops[pc][11:0], ops[pc + 1], aborted);
          pc += 2;
        end
        32'h04: begin
          apb_read_check(ops[pc][11:0], ops[pc + 1], ops[pc + 2][0]);
          pc += 3;
        end
        32'h05: wait_commit();
        32'h06: begin
          if (stall_mbist_entry && ops[pc] == 32'h08) stalled_drain();
          else drain(40000);
        end
        32'h07: begin
          core_reset(1'b0);
          while (expect_ptr < expect_count && expect_words[expect_ptr] != RESET_MARKER) expect_ptr++;
          if (expect_ptr >= expect_count) report("no core reset marker in the expected stream");
          else expect_ptr++;
          wait_ain_ready(5000);
        end
        32'h08: begin
          if (stall_mbist_entry) stalled_mbist();
          else mbist_full("case");
        end
        32'h09: apb_reset(1'b1);
        32'h0F: begin
          drain(40000);
          if (expect_ptr != expect_count)
            report($sformatf("case ended with %0d of %0d expected feed words received", expect_ptr, expect_count));
          wait_cycles(1600);
          case_done = 1'b1;
          check_mode = CHECK_ORDER;
          return;
        end
        default: begin
          report($sformatf("unknown opcode %08h at word %0d", opcode, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // MBIST entry with a feed frame partly taken: fout_ready is held low seven samples before the end
  task automatic stalled_drain();
    longint start;
    int target;
    target = 16 * frames_since_reset - 7;
    fout_hold_from = outputs_total + (target - outputs_since_reset);
    start = cycle_now();
    while (outputs_since_reset < target) begin
      @(negedge clk);
      if (cycle_now() - start > 40000) begin
        report("stalled drain timed out");
        return;
      end
    end
    wait_cycles(50);
    if (fout_valid !== 1'b1) report("no feed sample offered at the MBIST entry with the feed port stalled");
    else $display("MBIST entry with fout stalled: feed %0d offered, %0d of the frame's 16 taken", fout_index,
                  outputs_since_reset % 16);
  endtask

  task automatic stalled_mbist();
    stall_mbist_entry = 1'b0;
    mbist_full("entered with fout stalled");
    wait_cycles(800);
    fout_hold_from = -1;
    fout_hold_level = 1'b0;
    drain(40000);
  endtask

  // GEOMETRY FOR DIRECTED RUNS
  // A small room with each source two samples from the listener, so the direct paths are loud
  // within a few frames of a pass start.
  task automatic write_geometry(input int variant);
    bit aborted;
    int dx [8] = '{64, 45, 0, -45, -64, -45, 0, 45};
    int dy [8] = '{0, 45, 64, 45, 0, -45, -64, -45};
    int base;
    base = 320 + 16 * variant;
    apb_write(12'h00C, 32'd3 + variant, aborted);
    for (int a = 0; a < 3; a++) apb_write(12'h010 + 12'(4 * a), 32'd640, aborted);
    for (int a = 0; a < 3; a++) apb_write(12'h020 + 12'(4 * a), 32'(base), aborted);
    for (int s = 0; s < 8; s++) begin
      apb_write(12'h040 + 12'(16 * s), 32'(base + dx[(s + 3 * variant) % 8] + 8 * variant), aborted);
      apb_write(12'h044 + 12'(16 * s), 32'(base + dy[(s + 3 * variant) % 8]), aborted);
      apb_write(12'h048 + 12'(16 * s), 32'(base + 5 * s), aborted);
    end
    for (int w = 0; w < 6; w++) apb_write(12'h0C0 + 12'(4 * w), {17'd0, 7'(3 + w), 8'(160 + 12 * w)}, aborted);
  endtask

  task automatic commit_geometry(input int variant);
    bit aborted;
    write_geometry(variant);
    apb_write(12'h008, 32'd1, aborted);
    wait_commit();
  endtask

  // REPLAY
  // Four fixed frames after a core reset; any two starts that the specification makes equal
  // must give equal feeds.
  localparam int REPLAY_FRAMES = 4;
  logic [23:0] replay_audio [REPLAY_FRAMES][8];
  logic [27:0] replay_reference [CAPTURE_MAX];
  int replay_reference_count = 0;
  int replay_nonzero = 0;

  task automatic make_replay_audio();
    int unsigned state;
    state = 32'h1357_9bdf;
    for (int f = 0; f < REPLAY_FRAMES; f++) begin
      for (int i = 0; i < 8; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        replay_audio[f][i] = state[23:0];
      end
    end
  endtask

  task automatic replay_frames(input int first_frame);
    logic [31:0] words [];
    bit aborted;
    words = new[8];
    for (int f = first_frame; f < REPLAY_FRAMES; f++) begin
      for (int i = 0; i < 8; i++) words[i] = {5'd0, 3'(i), replay_audio[f][i]};
      send_frame(8, words, aborted);
    end
  endtask

  // Starts capturing at the call; the caller has just reset the core.
  task automatic replay_begin();
    check_mode = CHECK_CAPTURE;
    capture_count = 0;
  endtask

  task automatic replay_finish(input string where, input bit make_reference);
    drain(20000);
    if (capture_count != 16 * REPLAY_FRAMES)
      report($sformatf("replay %s: %0d feed samples, expected %0d", where, capture_count, 16 * REPLAY_FRAMES));
    if (make_reference) begin
      replay_reference_count = capture_count;
      replay_nonzero = 0;
      for (int i = 0; i < capture_count && i < CAPTURE_MAX; i++) begin
        replay_reference[i] = capture_words[i];
        if (capture_words[i][23:0] != 0) replay_nonzero++;
      end
      if (replay_nonzero == 0) report("replay reference has only silent feeds, so it proves nothing");
      $display("replay reference: %0d feed samples, %0d not zero", replay_reference_count, replay_nonzero);
    end else begin
      for (int i = 0; i < capture_count && i < replay_reference_count; i++) begin
        if (capture_words[i] !== replay_reference[i]) begin
          report($sformatf("replay %s: feed sample %0d (frame %0d) index %0d data %06h, reference index %0d data %06h",
                           where, i, i / 16, capture_words[i][27:24], capture_words[i][23:0],
                           replay_reference[i][27:24], replay_reference[i][23:0]));
          break;
        end
      end
    end
    check_mode = CHECK_ORDER;
  endtask

  logic [27:0] replay_other [CAPTURE_MAX];

  function automatic bit capture_matches(input bit other);
    if (capture_count != replay_reference_count) return 1'b0;
    for (int i = 0; i < capture_count && i < CAPTURE_MAX; i++)
      if (capture_words[i] !== (other ? replay_other[i] : replay_reference[i])) return 1'b0;
    return 1'b1;
  endfunction

  // Core reset with the first replay sample already offered, so the sample is taken in the first
  // cycle that ain_ready allows.
  task automatic reset_and_replay(input string where, input bit make_reference, input bit exact);
    replay_begin();
    fork
      core_reset(exact);
      begin
        @(negedge rst_n);
        @(negedge clk);
        replay_frames(0);
      end
    join
    replay_finish(where, make_reference);
  endtask

  // BACKGROUND TRAFFIC
  // Random frames on ain, ID reads on APB and IDCODE scans on the TAP, each checked unless a reset
  // of its own port cuts it short.
  bit background_stop = 1'b0;

  task automatic traffic_frames();
    logic [31:0] words [];
    bit aborted;
    words = new[8];
    traffic_running = 1'b1;
    traffic_abort = 1'b0;
    while (!traffic_abort && !background_stop) begin
      for (int i = 0; i < 8; i++) words[i] = {5'd0, 3'(i), 24'(rand32())};
      send_frame(8, words, aborted);
      if (aborted) break;
    end
    ain_valid = 1'b0;
    traffic_running = 1'b0;
    traffic_abort = 1'b0;
  endtask

  task automatic traffic_apb();
    logic [31:0] data;
    logic err;
    int waits;
    bit aborted;
    while (!background_stop) begin
      apb_access(1'b0, 12'h000, '0, data, err, waits, aborted);
      if (!aborted && (data !== 32'h4552_4701 || err !== 1'b0))
        report($sformatf("background ID read %08h pslverr %b", data, err));
      repeat (3) @(negedge pclk);
    end
  endtask

  task automatic traffic_tap();
    logic [63:0] data;
    while (!background_stop) begin
      tap_lock();
      tap_shift_dr(32, '0, data);
      tap_unlock();
      if (!tap_aborted && tap_model_valid && data[31:0] !== IDCODE)
        report($sformatf("background IDCODE scan %08h, expected %08h", data[31:0], IDCODE));
      repeat (2) @(negedge tck);
    end
  endtask

  task automatic stop_traffic();
    background_stop = 1'b1;
    traffic_abort = 1'b1;
    while (traffic_running) @(negedge clk);
    wait_cycles(20);
    background_stop = 1'b0;
    traffic_abort = 1'b0;
  endtask

  // RUNS
  function automatic longint run_watchdog(string name);
    case (name)
      "workload":    return 200000;
      "mbist_reset": return 300000;
      "reset_sweep": return 300000;
      "fetch_presetn": return 400000;
      default:       return 150000;
    endcase
  endfunction

  task automatic run_model_case(string name);
    case_name = name;
    if (!load_case(name)) return;
    run_case();
  endtask

  // MBIST_RUN replaced by BYPASS right after a frame_start, in mid-batch and long before the sweep ends, so no March
  // starts: the image-source unit only pauses with images in flight, and the feeds must match the model.
  localparam int CANCEL_FIRST = 10;
  localparam int CANCEL_LAST = 13;

  task automatic cancel_bist_runs();
    for (int f = CANCEL_FIRST; f <= CANCEL_LAST; f++) begin
      while (!(frames_closed == f && frame_open) && !case_done) @(posedge clk);
      if (case_done) begin
        report($sformatf("the render case ended before frame %0d, where MBIST_RUN is cancelled", f));
        return;
      end
      // the frame waited for a free buffer, so its first sample was taken just after a frame_start
      if (frame_first_cycle[f] - frame_offer_cycle[f] < 200)
        report($sformatf("frame %0d was taken %0d cycles after it was offered, so no frame_start was just issued", f,
                         frame_first_cycle[f] - frame_offer_cycle[f]));
      tap_load(IR_MBIST_RUN);
      tap_load(IR_BYPASS);
    end
  endtask

  task automatic test_render();
    fork
      run_model_case("render");
      cancel_bist_runs();
    join
  endtask

  // random fout_ready, two long stalls in mid-frame, gaps on ain
  task automatic test_stall();
    fout_random = 1'b1;
    fout_ready_percent = 70;
    ain_gaps = 1'b1;
    stall_at_output[0] = 16 * 2 + 5;
    stall_length[0] = 1400;
    stall_at_output[1] = 16 * 5 + 9;
    stall_length[1] = 5000;
    run_model_case("stall");
    for (int i = 0; i < 2; i++)
      if (stall_at_output[i] >= 0) report($sformatf("stall %0d never applied (too few feed samples)", i));
  endtask

  // REGISTERS
  task automatic check_reset_values(input string where);
    for (int addr = 0; addr < 12'h0D8; addr += 4) begin
      if (!apb_mapped(12'(addr)) || addr == 'h008 || addr == 'h004) continue;
      apb_read_check(12'(addr), apb_reset_value(12'(addr)), 1'b0);
    end
  endtask

  task automatic check_registers();
    logic [31:0] values [12'h0D8 / 4];
    logic [31:0] status;
    bit aborted;
    int unmapped [] = '{'h01C, 'h02C, 'h030, 'h034, 'h038, 'h03C, 'h04C, 'h05C, 'h06C,
                        'h07C, 'h08C, 'h09C, 'h0AC, 'h0BC, 'h0D8, 'h0DC, 'h100, 'h400,
                        'h800, 'hFFC};

    // every read-write register
    for (int addr = 'h00C; addr < 'h0D8; addr += 4) begin
      if (apb_rw_mask(12'(addr)) == 0) continue;
      values[addr / 4] = rand32();
      apb_write(12'(addr), values[addr / 4], aborted);
    end
    for (int addr = 'h00C; addr < 'h0D8; addr += 4) begin
      if (apb_rw_mask(12'(addr)) == 0) continue;
      apb_read_check(12'(addr), values[addr / 4] & apb_rw_mask(12'(addr)), 1'b0);
    end

    // read-only, unmapped and misaligned
    apb_read_check(12'h000, 32'h4552_4701, 1'b0);
    apb_write(12'h000, 32'hFFFF_FFFF, aborted);
    apb_write(12'h004, 32'hFFFF_FFFF, aborted);
    apb_read_check(12'h000, 32'h4552_4701, 1'b0);
    foreach (unmapped[i]) begin
      apb_write(12'(unmapped[i]), rand32(), aborted);
      apb_read_check(12'(unmapped[i]), 32'h0, 1'b1);
    end
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr;
      addr = 12'h00C + 12'(4 * rand_below(50)) + 12'(1 + rand_below(3));
      apb_write(addr, rand32(), aborted);
      apb_read_check(addr, 32'h0, 1'b1);
    end
    for (int addr = 'h00C; addr < 'h0D8; addr += 4) begin
      if (apb_rw_mask(12'(addr)) == 0) continue;
      apb_read_check(12'(addr), values[addr / 4] & apb_rw_mask(12'(addr)), 1'b0);
    end

    // COMMIT with 0 does nothing
    wait_commit();
    apb_write(12'h008, 32'hFFFF_FFFE, aborted);
    repeat (4) begin
      apb_read(12'h004, status, aborted);
      if (status[1:0] != 2'b00) report($sformatf("STATUS %08h after a COMMIT write of 0", status));
    end
  endtask

  // COMMIT writes back to back: the ones that meet a fetch must wait with pready low
  task automatic check_commit_held();
    logic [31:0] data;
    logic err;
    int waits;
    bit aborted;
    int held;
    held = 0;
    for (int i = 0; i < 16; i++) begin
      apb_access(1'b1, 12'h008, 32'h1, data, err, waits, aborted, i > 0, 400);
      if (err !== 1'b0) report($sformatf("COMMIT write %0d: pslverr %b", i, err));
      if (waits > 0) held++;
    end
    if (held == 0) report("no COMMIT write was held with pready low during a fetch");
    $display("commit burst: %0d of 16 writes held, longest %0d pclk cycles", held, apb_max_wait);
    wait_commit();
  endtask

  task automatic test_apb();
    check_reset_values("after power-on");
    track_commit_pass = 1'b1;
    run_model_case("apb");
    if (commits_in_pass == 0) report("no COMMIT of the apb case was written while STATUS showed a pass running");
    check_registers();
    check_commit_held();
    apb_reset(1'b1);
    check_reset_values("after presetn");
  endtask

  // TAP
  task automatic tap_check_bypass(input logic [3:0] code);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {rand32(), rand32()};
    tap_lock();
    tap_shift_ir(code, data_out[3:0]);
    tap_shift_dr(33, data_in, data_out);
    tap_unlock();
    if (tap_aborted) return;
    if (data_out[0] !== 1'b0 || data_out[32:1] !== data_in[31:0])
      report($sformatf("bypass with IR %b: shifted in %08h, out %09h, expected a one-bit delay", code,
                       data_in[31:0], data_out[32:0]));
  endtask

  // five TMS=1 from inside a scan, then IDCODE must be the instruction again
  task automatic tap_check_tms_reset(input bit from_ir);
    logic unused;
    logic [63:0] data;
    tap_lock();
    tap_shift_ir(IR_BYPASS, data[3:0]);
    tap_step(1'b1, 1'b0, unused);
    if (from_ir) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (3) tap_step(1'b0, 1'b1, unused);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_shift_dr(32, '0, data);
    tap_unlock();
    if (data[31:0] !== IDCODE)
      report($sformatf("after five TMS=1 from %s: DR scan %08h, expected IDCODE %08h", from_ir ? "Shift-IR" : "Shift-DR",
                       data[31:0], IDCODE));
  endtask

  // trst_n released with TMS=1 at a chosen point of the tck period; the next TMS sequence must
  // reach Shift-IR, so no rising edge after the release may be lost
  task automatic tap_check_trst_release(input real release_fraction, input bit exact);
    logic unused;
    logic [3:0] captured;
    logic [63:0] data;
    tap_lock();
    tap_shift_ir(IR_BYPASS, captured);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    @(negedge tck);
    tms = 1'b1;
    #(TCK_PERIOD * 0.1);
    trst_n = 1'b0;
    #(TCK_PERIOD * (exact ? 2.0 : 2.3));
    @(negedge tck);
    #(TCK_PERIOD * release_fraction);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_IDCODE[i], captured[i]);
      if (i == 0 && tdo_en !== 1'b1)
        report($sformatf("tdo_en %b after the first TMS sequence following trst_n (release at %0.2f of tck)", tdo_en,
                         release_fraction));
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      report($sformatf("IR capture %b in the first Shift-IR after trst_n (release at %0.2f of tck)", captured,
                       release_fraction));
    tap_shift_dr(32, '0, data);
    tap_unlock();
    if (data[31:0] !== IDCODE)
      report($sformatf("IDCODE %08h after trst_n (release at %0.2f of tck)", data[31:0], release_fraction));
  endtask

  bit measure_wait = 1'b0;

  task automatic tap_sequence();
    logic [17:0] status;
    logic unused;
    real fractions [6] = '{0.05, 0.3, 0.45, 0.55, 0.7, 0.95};
    tap_lock();
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_unlock();
    tap_check_idcode("after Test-Logic-Reset");
    tap_load(IR_IDCODE);
    tap_check_idcode("with IDCODE loaded");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0110);
    tap_check_bypass(4'b1010);
    tap_load(IR_MBIST_STATUS);
    tap_status(status);
    if (status !== 18'h0) report($sformatf("MBIST status %05h before any run, expected 0", status));
    tap_check_tms_reset(1'b0);
    tap_check_tms_reset(1'b1);
    foreach (fractions[i]) tap_check_trst_release(fractions[i], i[0]);
    tap_load(IR_MBIST_STATUS);
    tap_status(status);
    if (status !== 18'h0) report($sformatf("MBIST status %05h after trst_n, expected 0", status));
  endtask

  task automatic test_tap();
    pace_frames = 1'b1;
    fork
      run_model_case("render");
      begin
        while (frames_closed < 3) @(negedge clk);
        measure_wait = 1'b1;
        max_first_wait = 0;
        while (!case_done) tap_sequence();
        measure_wait = 1'b0;
      end
    join
    $display("tap: longest wait of a paced frame %0d cycles, longest latency %0d cycles", max_first_wait, max_latency);
    if (max_first_wait > 16)
      report($sformatf("a paced frame waited %0d cycles on ain_ready while the TAP was reset and scanned", max_first_wait));
    if (max_latency > 2604)
      report($sformatf("latency %0d cycles with fout_ready high, above the specification's 2,604", max_latency));
  endtask

  // MEMORY BIST
  task automatic test_mbist();
    logic [17:0] status;
    logic [31:0] words [];
    bit aborted;

    stall_mbist_entry = 1'b1;
    run_model_case("mbist");
    if (stall_mbist_entry) report("the mbist case has no MBIST operation after a drain");

    // a repeated run shows nothing of the previous result
    mbist_full("second run");
    tap_load(IR_MBIST_STATUS);
    tap_status(status);
    if (status !== {16'h0, 1'b1, 1'b1}) report($sformatf("MBIST_STATUS after a run: %05h, expected 00003", status));
    mbist_start();
    repeat (3) begin
      tap_status(status);
      if (status !== 18'h0) report($sformatf("status %05h right after MBIST_RUN was loaded again, expected 0", status));
    end
    mbist_wait_done(MARCH_OPS, 40000, "repeated run");
    mbist_start();
    mbist_wait_done(MARCH_OPS, 40000, "MBIST_RUN loaded over itself");
    tap_load(IR_IDCODE);
    trst_pulse(1'b1);
    tap_load(IR_MBIST_STATUS);
    tap_status(status);
    if (status !== 18'h0) report($sformatf("MBIST status %05h after trst_n, expected 0", status));

    // rendering resumes after the instruction changed
    words = new[8];
    for (int f = 0; f < 3; f++) begin
      for (int i = 0; i < 8; i++) words[i] = {5'd0, 3'(i), 24'(rand32())};
      send_frame(8, words, aborted);
    end
    drain(20000);
  endtask

  // March elements from the operation counts: up(w0) 512, then four of 1,024, then up(r0) 512
  task automatic test_mbist_reset();
    longint march_offset;
    longint element_middle [6] = '{256, 1024, 2048, 3072, 4096, 4864};
    longint release_cycle;

    commit_geometry(0);
    core_reset(1'b1);
    wait_cycles(800);
    mbist_start();
    mbist_wait_done(MARCH_OPS, 40000, "reference run");
    march_offset = bist_done_cycle - bist_load_cycle - MARCH_OPS;
    $display("MBIST from idle: done %0d cycles after MBIST_RUN", bist_done_cycle - bist_load_cycle);
    tap_load(IR_BYPASS);
    replay_begin();
    replay_frames(0);
    replay_finish("reference", 1'b1);

    for (int e = 0; e < 6; e++) begin
      mbist_start();
      while (cycle_now() < bist_load_cycle + march_offset + element_middle[e]) @(negedge clk);
      core_reset(e[0]);
      release_cycle = cycle_now();
      mbist_wait_done(release_cycle - bist_load_cycle + 512 + MARCH_OPS, 60000,
                      $sformatf("rst_n in March element %0d", e));
      tap_load(IR_BYPASS);
      replay_begin();
      replay_frames(0);
      replay_finish($sformatf("after rst_n in March element %0d", e), 1'b0);
    end

    // rst_n during the clearing that follows rst_n while BIST is pending
    mbist_start();
    while (cycle_now() < bist_load_cycle + march_offset + 2048) @(negedge clk);
    core_reset(1'b1);
    wait_cycles(250);
    core_reset(1'b1);
    release_cycle = cycle_now();
    mbist_wait_done(release_cycle - bist_load_cycle + 512 + MARCH_OPS, 60000, "rst_n in the clearing after rst_n");
    tap_load(IR_BYPASS);
    replay_begin();
    replay_frames(0);
    replay_finish("after rst_n in the clearing after rst_n", 1'b0);

    // rst_n during the clearing after the run
    mbist_full("run before rst_n in its clearing");
    wait_cycles(200);
    replay_begin();
    fork
      core_reset(1'b1);
      begin
        @(negedge rst_n);
        @(negedge clk);
        replay_frames(0);
      end
    join
    replay_finish("after rst_n in the clearing after BIST", 1'b0);
  endtask

  // RESETS
  task automatic test_resets();
    run_model_case("resets");
  endtask

  task automatic start_background();
    fork
      traffic_frames();
      traffic_apb();
      traffic_tap();
    join_none
  endtask

  // presetn with an APB write in the first pclk cycle after its release; the write must land
  task automatic apb_reset_then_access(input bit exact);
    logic [31:0] data;
    logic err;
    int waits;
    bit aborted;
    logic [3:0] shift;
    shift = 4'(1 + rand_below(15));
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    presetn_applied = 1'b1;
    #(PCLK_PERIOD * (exact ? 4.0 : 5.0));
    presetn = 1'b1;
    apb_busy = 1'b0;
    apb_access(1'b1, 12'h00C, 32'(shift), data, err, waits, aborted, 1'b1);
    if (aborted || err !== 1'b0) report("APB write in the first cycle after presetn failed");
    apb_read_check(12'h00C, 32'(shift), 1'b0);
    apb_read_check(12'h000, 32'h4552_4701, 1'b0);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] status;
    bit aborted;
    logic [63:0] data;
    longint start;

    commit_geometry(0);
    reset_and_replay("reference", 1'b1, 1'b1);

    // rst_n alone in mid-traffic, in mid-pass
    start_background();
    wait_cycles(2500 + int'(rand_below(1500)));
    reset_and_replay("rst_n in mid-traffic", 1'b0, 1'b1);
    stop_traffic();

    // presetn alone while the replay renders; the core keeps its geometry
    replay_begin();
    fork
      core_reset(1'b1);
      begin
        @(negedge rst_n);
        @(negedge clk);
        replay_frames(0);
      end
      begin
        @(negedge rst_n);
        while (frames_since_reset < 2) @(negedge clk);
        wait_cycles(int'(rand_below(800)));
        apb_reset_then_access(1'b1);
      end
    join
    replay_finish("presetn in mid-traffic", 1'b0);
    commit_geometry(0);

    // trst_n alone while the replay renders, then a TAP shift right after it
    replay_begin();
    fork
      core_reset(1'b1);
      begin
        @(negedge rst_n);
        @(negedge clk);
        replay_frames(0);
      end
      begin
        @(negedge rst_n);
        while (frames_since_reset < 2) @(negedge clk);
        fork
          traffic_tap();
        join_none
        wait_cycles(int'(rand_below(800)));
        trst_n = 1'b0;
        trst_applied = 1'b1;
        #(2.0 * TCK_PERIOD);
        trst_n = 1'b1;
        background_stop = 1'b1;
        tap_check_idcode("right after trst_n");
        background_stop = 1'b0;
      end
    join
    replay_finish("trst_n in mid-traffic", 1'b0);

    // all three together in mid-traffic; the geometry is written again before any frame
    start_background();
    wait_cycles(2000 + int'(rand_below(1500)));
    fork
      core_reset(1'b1);
      begin
        #(clk_period * real'(rand_below(3)));
        presetn = 1'b0;
        #(4.0 * PCLK_PERIOD);
        presetn = 1'b1;
      end
      begin
        #(clk_period * real'(rand_below(3)));
        trst_n = 1'b0;
        #(2.0 * TCK_PERIOD);
        trst_n = 1'b1;
      end
    join
    stop_traffic();
    commit_geometry(0);
    replay_begin();
    replay_frames(0);
    replay_finish("all resets together", 1'b0);

    // rst_n in the fetch of a commit: the core must come back on the committed geometry
    for (int k = 0; k <= 12; k++) begin
      commit_geometry(1);
      write_geometry(0);
      apb_write(12'h008, 32'h1, aborted);
      wait_cycles(k);
      reset_and_replay($sformatf("rst_n %0d cycles after COMMIT", k), 1'b0, 1'b1);
    end

    // rst_n in every cycle of the fetch handshake
    for (int k = 0; k < 48; k++) begin
      apb_write(12'h00C, 32'(k % 16), aborted);
      apb_write(12'h008, 32'h1, aborted);
      wait_cycles(k);
      core_reset(1'b1);
      wait_commit(3000);
      wait_ain_ready(3000);
    end

    // presetn in every cycle of the fetch handshake
    for (int k = 0; k < 48; k++) begin
      apb_write(12'h00C, 32'(k % 16), aborted);
      apb_write(12'h008, 32'h1, aborted);
      wait_cycles(k);
      random_phase();
      presetn = 1'b0;
      #(4.0 * PCLK_PERIOD);
      presetn = 1'b1;
      start = cycle_now();
      forever begin
        apb_read(12'h004, status, aborted);
        if (!aborted && status[1:0] == 2'b00) break;
        if (cycle_now() - start > 3000) begin
          report($sformatf("STATUS %08h %0d cycles after presetn in a fetch", status, cycle_now() - start));
          break;
        end
      end
      check_reset_values($sformatf("after presetn %0d cycles into a fetch", k));
    end

    // still renders the committed geometry
    commit_geometry(0);
    reset_and_replay("after the reset sweeps", 1'b0, 1'b0);

    // test mode bypasses the reset synchronizers; rendering must be the same
    test_mode = 1'b1;
    reset_and_replay("rst_n with test_mode high", 1'b0, 1'b0);
    test_mode = 1'b0;
    reset_and_replay("rst_n after test_mode", 1'b0, 1'b1);
  endtask

  // PRESETN IN A FETCH
  // presetn in the fetch of geometry 0 over geometry 1: the core must keep one of the two whole, never the reset
  // bank. A BIST clearing starts a pass on the fetched copy without fetching again, so the feeds show which one it is.
  task automatic replay_after_bist(input string where);
    mbist_full(where);
    replay_begin();
    replay_frames(0);
    drain(20000);
    check_mode = CHECK_ORDER;
  endtask

  task automatic test_fetch_presetn();
    bit aborted;
    logic [31:0] status;
    longint start;
    int kept_old;
    int took_new;

    commit_geometry(1);
    replay_after_bist("geometry 1");
    replay_finish("geometry 1 after BIST", 1'b1);
    for (int i = 0; i < CAPTURE_MAX; i++) replay_other[i] = replay_reference[i];
    commit_geometry(0);
    replay_after_bist("geometry 0");
    replay_finish("geometry 0 after BIST", 1'b1);

    kept_old = 0;
    took_new = 0;
    for (int k = 5; k <= 16; k++) begin
      commit_geometry(1);
      write_geometry(0);
      apb_write(12'h008, 32'h1, aborted);
      wait_cycles(k);
      random_phase();
      presetn = 1'b0;
      #(4.0 * PCLK_PERIOD);
      presetn = 1'b1;
      start = cycle_now();
      forever begin
        apb_read(12'h004, status, aborted);
        if (!aborted && status[1:0] == 2'b00) break;
        if (cycle_now() - start > 3000) begin
          report($sformatf("STATUS %08h %0d cycles after presetn in a fetch", status, cycle_now() - start));
          break;
        end
      end
      replay_after_bist($sformatf("presetn %0d cycles after COMMIT", k));
      if (capture_matches(1'b0)) took_new++;
      else if (capture_matches(1'b1)) kept_old++;
      else report($sformatf("presetn %0d cycles after COMMIT: the feeds match neither the old nor the new geometry", k));
    end
    $display("presetn in a fetch: %0d kept the old geometry, %0d took the new one", kept_old, took_new);
  endtask

  // WORKLOAD
  longint pass_start_cycle [256];
  int pass_starts = 0;

  task automatic poll_status();
    logic [31:0] status;
    bit aborted;
    bit running;
    running = 1'b0;
    while (!case_done) begin
      apb_read(12'h004, status, aborted);
      if (!aborted) begin
        if (status[2] && !running && pass_starts < 256) begin
          pass_start_cycle[pass_starts] = cycle_now();
          pass_starts++;
        end
        running = status[2];
      end
      repeat (2) @(negedge pclk);
    end
  endtask

  task automatic test_workload();
    longint frame_cycles;
    longint pass_cycles;
    real window_end;
    pace_frames = 1'b1;
    case_name = "workload";
    load_info("workload");
    if (window_first < 1 || window_last <= window_first) begin
      report($sformatf("workload info file gives no window (first %0d, last %0d)", window_first, window_last));
      return;
    end
    latency_from = window_first;
    latency_to = window_last;
    fork
      run_model_case("workload");
      poll_status();
    join
    if (frames_closed <= window_last) begin
      report($sformatf("workload case has %0d frames, the window ends at frame %0d", frames_closed, window_last));
      return;
    end

    frame_cycles = 0;
    for (int k = window_first + 1; k <= window_last; k++)
      if (frame_first_cycle[k] - frame_first_cycle[k - 1] > frame_cycles)
        frame_cycles = frame_first_cycle[k] - frame_first_cycle[k - 1];

    // the first interval runs from the pass after reset and is left out
    pass_cycles = 0;
    for (int i = 2; i < pass_starts; i++)
      if (pass_start_cycle[i] - pass_start_cycle[i - 1] > pass_cycles)
        pass_cycles = pass_start_cycle[i] - pass_start_cycle[i - 1];
    if (pass_starts < 3) report($sformatf("only %0d pass starts seen in STATUS", pass_starts));

    if (window_last + 1 < frames_closed) window_end = frame_first_time[window_last + 1];
    else window_end = frame_first_time[window_last] + 1302.0 * clk_period;

    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE latency_cycles %0d", max_latency_window);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE window_start_ns %0d", longint'(frame_first_time[window_first]));
    $display("FIGURE window_end_ns %0d", longint'(window_end));
  endtask

  task automatic run_test(string name);
    case (name)
      "render":      test_render();
      "stall":       test_stall();
      "apb":         test_apb();
      "tap":         test_tap();
      "mbist":       test_mbist();
      "mbist_reset": test_mbist_reset();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "fetch_presetn": test_fetch_presetn();
      "workload":    test_workload();
      default:       report($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;
    void'(rand32());
    make_replay_audio();
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);
    watchdog_cycles = run_watchdog(test_name);
    fork
      begin
        #(real'(watchdog_cycles) * clk_period);
        report($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    // power-on: every reset falls before the first clock edge, so the asynchronous resets act at once
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    rst_applied = 1'b1;
    presetn_applied = 1'b1;
    trst_applied = 1'b1;
    #(3.3 * TCK_PERIOD);
    trst_n = 1'b1;
    #(2.1 * PCLK_PERIOD);
    presetn = 1'b1;
    random_phase();
    rst_n = 1'b1;
    @(negedge clk);

    run_test(test_name);
    finish_run();
  end

endmodule
