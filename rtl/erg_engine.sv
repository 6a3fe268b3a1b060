// One source: delay line, path slots, update window and the sweep datapath.
module erg_engine
  import erg_pkg::*;
#(
  parameter int PROD_W = 18
) (
  input  logic                         clk,
  // the checks below are disabled during reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         scan_en,

  // FRAME CONTROL
  input  logic                         start,
  input  logic        [SAMPLE_W-1:0]   sample,
  input  logic                         clear,
  output logic                         clearing,

  // UPDATE QUEUE HEAD
  input  logic                         head_valid,
  input  logic        [PAIR_W-1:0]     head_pair,
  input  logic        [PATH_W-1:0]     head_path,
  output logic                         head_pop,

  // PRODUCTS
  output logic                         prod_valid,
  output logic                         prod_last,
  output logic        [3:0]            prod_feed,
  output logic signed [PROD_W-1:0]     prod_a,
  output logic signed [PROD_W-1:0]     prod_b,

  // BIST PORTS
  input  logic                         delay_bist_en,
  input  logic                         delay_bist_enable,
  input  logic                         delay_bist_write,
  input  logic        [MEM_ADDR_W-1:0] delay_bist_addr,
  input  logic                         delay_bist_data,
  output logic        [MEM_DATA_W-1:0] delay_rdata,
  input  logic                         slot_bist_en,
  input  logic                         slot_bist_enable,
  input  logic                         slot_bist_write,
  input  logic        [MEM_ADDR_W-1:0] slot_bist_addr,
  input  logic                         slot_bist_data,
  output logic        [MEM_DATA_W-1:0] slot_rdata
);

  // SCHEDULE
  localparam int CLEAR_TICKS = 1 << MEM_ADDR_W;
  localparam int UPDATE_TICKS = 5;
  localparam int WINDOW_TICKS = QUEUE_DEPTH * UPDATE_TICKS;
  localparam int LAG = 6;  // write-back lag in pairs, set by the datapath depth
  localparam int SWEEP_TICKS = 4 * (PAIRS + LAG);
  localparam int TOKEN_N = 19;
  localparam int PAN_TAP = 14;  // pan one cycle ahead of the scaled sample
  localparam int BACK_TAP = 13;  // filter state out of the wall filter
  localparam int BACK_W = FADE_W + STATE_W;
  localparam logic [4:0] FADE_NEW = 5'b1_0000;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    WINDOW,
    SWEEP
  } state_t;

  typedef struct packed {
    logic [6:0]  frac;
    logic [15:0] state;
    logic [6:0]  pole;
    logic [9:0]  gain;
    logic [4:0]  level;
    logic [7:0]  pan;
    logic [4:0]  fade;
  } slot_info_t;

  state_t state;
  logic [10:0] tick;
  logic [8:0] pair;
  logic [1:0] phase;

  assign pair = tick[10:2];
  assign phase = tick[1:0];
  assign clearing = (state == CLEAR);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      tick <= '0;
    end else if (clear) begin
      state <= CLEAR;
      tick <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WINDOW;
            tick <= '0;
          end
        end
        CLEAR: begin
          if (tick == 11'(CLEAR_TICKS - 1)) begin
            state <= IDLE;
            tick <= '0;
          end else begin
            tick <= tick + 11'd1;
          end
        end
        WINDOW: begin
          if (tick == 11'(WINDOW_TICKS - 1)) begin
            state <= SWEEP;
            tick <= '0;
          end else begin
            tick <= tick + 11'd1;
          end
        end
        default: begin
          if (tick == 11'(SWEEP_TICKS - 1)) begin
            state <= IDLE;
            tick <= '0;
          end else begin
            tick <= tick + 11'd1;
          end
        end
      endcase
    end
  end

  // WRITE INDEX
  logic [10:0] windex;
  logic [10:0] windex_next;

  assign windex_next = windex + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windex <= 11'h7FF;
    end else if (state == IDLE && start && !clear) begin
      windex <= windex_next;
    end
  end

  // MEMORY READ REGISTERS
  // A_DOUT of both macros goes straight into these, with no logic in between.
  logic [MEM_DATA_W-1:0] slot_dout;
  logic [MEM_DATA_W-1:0] delay_dout;
  logic [MEM_DATA_W-1:0] word_a;
  logic [MEM_DATA_W-1:0] delay_prev;

  always_ff @(posedge clk) begin
    slot_rdata <= slot_dout;
    delay_rdata <= delay_dout;
    delay_prev <= delay_rdata;
  end

  // slot 2p, held while slot 2p+1 is read
  logic [2:0] upd_step;
  logic capture_a;

  assign capture_a = (state == SWEEP && phase == 2'd3) || (state == WINDOW && upd_step == 3'd3);

  // Wide registers that load once in four cycles sit behind clock gates.
  logic word_a_clk;

  erg_clock_gate u_word_a_gate (
    .clk,
    .enable(capture_a),
    .test_enable(scan_en),
    .gated_clk(word_a_clk)
  );

  always_ff @(posedge word_a_clk) begin
    word_a <= slot_rdata;
  end

  // PAIR VIEW: slot 2p in word_a, slot 2p+1 in slot_rdata
  logic [4:0] level_a;
  logic [4:0] level_b;
  logic [4:0] fade_next_a;
  logic [4:0] fade_next_b;
  logic [10:0] tap_a;
  logic [10:0] tap_b;
  logic a_active;
  logic b_active;
  logic fading;
  logic [PATH_W-1:0] ref_path;
  logic [STATE_W-1:0] ref_state;
  logic same_path;

  // s = w - I - 2, the oldest of the four samples around the delay
  assign tap_a = windex - word_a[63:53] - 11'd2;
  assign tap_b = windex - slot_rdata[63:53] - 11'd2;

  assign a_active = word_a[20];
  assign b_active = slot_rdata[20];
  assign fading = (word_a[19:16] != 4'hF) || (slot_rdata[19:16] != 4'hF) || (a_active && b_active);
  assign ref_path = a_active ? word_a[63:21] : slot_rdata[63:21];
  assign ref_state = a_active ? word_a[15:0] : slot_rdata[15:0];
  assign same_path = (head_path == ref_path);

  // UPDATE WINDOW
  // Five ticks an update: read 2p, read 2p+1, wait, hold 2p, decide and write.
  logic window_stop;
  logic upd_begin;

  assign upd_begin = (state == WINDOW) && (upd_step == 3'd0) && head_valid && !window_stop &&
                     (tick <= 11'(WINDOW_TICKS - UPDATE_TICKS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_step <= '0;
      window_stop <= 1'b0;
    end else if (state != WINDOW || clear) begin
      upd_step <= '0;
      window_stop <= 1'b0;
    end else begin
      if (upd_begin) begin
        upd_step <= 3'd1;
      end else if (upd_step == 3'd4) begin
        upd_step <= 3'd0;
      end else if (upd_step != 3'd0) begin
        upd_step <= upd_step + 3'd1;
      end
      if (upd_step == 3'd4 && fading) begin
        window_stop <= 1'b1;
      end
    end
  end

  // SLOT MEMORY PORT
  logic slot_en_q;
  logic slot_we_q;
  logic slot_full_q;
  logic [MEM_ADDR_W-1:0] slot_addr_q;
  logic [MEM_DATA_W-1:0] slot_wdata_q;
  logic slot_en_d;
  logic slot_we_d;
  logic slot_full_d;
  logic [MEM_ADDR_W-1:0] slot_addr_d;
  logic [MEM_DATA_W-1:0] slot_wdata_d;
  logic [BACK_W-1:0] back_a;
  logic [BACK_W-1:0] back_b;
  logic [PAIR_W-1:0] back_pair;

  assign back_pair = PAIR_W'(pair - 9'(LAG));

  always_comb begin
    slot_en_d = 1'b0;
    slot_we_d = 1'b0;
    slot_full_d = 1'b1;
    slot_addr_d = slot_addr_q;
    slot_wdata_d = slot_wdata_q;
    head_pop = 1'b0;
    case (state)
      CLEAR: begin
        slot_en_d = 1'b1;
        slot_we_d = 1'b1;
        slot_addr_d = tick[8:0];
        slot_wdata_d = CLEARED_SLOT;
      end
      WINDOW: begin
        if (upd_begin) begin
          slot_en_d = 1'b1;
          slot_addr_d = {head_pair, 1'b0};
        end
        if (upd_step == 3'd1) begin
          slot_en_d = 1'b1;
          slot_addr_d = {head_pair, 1'b1};
        end
        if (upd_step == 3'd4 && !fading) begin
          head_pop = 1'b1;
          if (!same_path) begin
            slot_en_d = 1'b1;
            slot_we_d = 1'b1;
            slot_addr_d = {head_pair, a_active};
            slot_wdata_d = {head_path, FADE_NEW, ref_state};
          end
        end
      end
      SWEEP: begin
        case (phase)
          2'd0, 2'd1: begin
            if (!pair[8]) begin
              slot_en_d = 1'b1;
              slot_addr_d = {pair[7:0], phase[0]};
            end
          end
          default: begin
            if (pair >= 9'(LAG)) begin
              slot_en_d = 1'b1;
              slot_we_d = 1'b1;
              slot_full_d = 1'b0;
              slot_addr_d = {back_pair, phase[0]};
              slot_wdata_d[BACK_W-1:0] = phase[0] ? back_b : back_a;
            end
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_en_q <= 1'b0;
      slot_we_q <= 1'b0;
    end else begin
      slot_en_q <= slot_en_d;
      slot_we_q <= slot_we_d;
    end
  end

  always_ff @(posedge clk) begin
    slot_full_q <= slot_full_d;
    slot_addr_q <= slot_addr_d;
    slot_wdata_q <= slot_wdata_d;
  end

  // DELAY MEMORY PORT
  logic delay_en_q;
  logic delay_we_q;
  logic [3:0] delay_lanes_q;
  logic [MEM_ADDR_W-1:0] delay_addr_q;
  logic [SAMPLE_W-1:0] delay_wdata_q;
  logic delay_en_d;
  logic delay_we_d;
  logic [3:0] delay_lanes_d;
  logic [MEM_ADDR_W-1:0] delay_addr_d;
  logic [SAMPLE_W-1:0] delay_wdata_d;
  logic delay_reading;

  assign delay_reading = (pair != 9'd0) && (pair <= 9'(PAIRS));

  always_comb begin
    delay_en_d = 1'b0;
    delay_we_d = 1'b0;
    delay_lanes_d = 4'hF;
    delay_addr_d = delay_addr_q;
    delay_wdata_d = delay_wdata_q;
    case (state)
      IDLE: begin
        if (start) begin
          delay_en_d = 1'b1;
          delay_we_d = 1'b1;
          delay_lanes_d = 4'b0001 << windex_next[1:0];
          delay_addr_d = windex_next[10:2];
          delay_wdata_d = sample;
        end
      end
      CLEAR: begin
        delay_en_d = 1'b1;
        delay_we_d = 1'b1;
        delay_addr_d = tick[8:0];
        delay_wdata_d = '0;
      end
      SWEEP: begin
        if (delay_reading) begin
          delay_en_d = 1'b1;
          case (phase)
            2'd0: delay_addr_d = tap_a[10:2];
            2'd2: delay_addr_d = tap_b[10:2];
            default: delay_addr_d = delay_addr_q + 9'd1;
          endcase
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_en_q <= 1'b0;
      delay_we_q <= 1'b0;
    end else begin
      delay_en_q <= delay_en_d;
      delay_we_q <= delay_we_d;
    end
  end

  always_ff @(posedge clk) begin
    delay_lanes_q <= delay_lanes_d;
    delay_addr_q <= delay_addr_d;
    delay_wdata_q <= delay_wdata_d;
  end

  // MACROS
  erg_sram u_delay_mem (
    .clk,
    .scan_en,
    .enable(delay_en_q),
    .write(delay_we_q),
    .addr(delay_addr_q),
    .wdata({4{delay_wdata_q}}),
    .wmask({{16{delay_lanes_q[3]}}, {16{delay_lanes_q[2]}}, {16{delay_lanes_q[1]}}, {16{delay_lanes_q[0]}}}),
    .rdata(delay_dout),
    .bist_en(delay_bist_en),
    .bist_enable(delay_bist_enable),
    .bist_write(delay_bist_write),
    .bist_addr(delay_bist_addr),
    .bist_wdata({MEM_DATA_W{delay_bist_data}})
  );

  erg_sram u_slot_mem (
    .clk,
    .scan_en,
    .enable(slot_en_q),
    .write(slot_we_q),
    .addr(slot_addr_q),
    .wdata(slot_wdata_q),
    .wmask({{(MEM_DATA_W - BACK_W){slot_full_q}}, {BACK_W{1'b1}}}),
    .rdata(slot_dout),
    .bist_en(slot_bist_en),
    .bist_enable(slot_bist_enable),
    .bist_write(slot_bist_write),
    .bist_addr(slot_bist_addr),
    .bist_wdata({MEM_DATA_W{slot_bist_data}})
  );

  // PAIR STAGE
  slot_info_t pair_a_q;
  slot_info_t pair_b_q;
  logic [1:0] lane_a_q;
  logic [1:0] lane_b_q;

  logic pair_clk;

  erg_clock_gate u_pair_gate (
    .clk,
    .enable(state == SWEEP && phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_a_q <= '{frac: word_a[52:46], state: word_a[15:0], pole: word_a[35:29], gain: word_a[45:36],
                  level: level_a, pan: word_a[28:21], fade: fade_next_a};
    pair_b_q <= '{frac: slot_rdata[52:46], state: slot_rdata[15:0], pole: slot_rdata[35:29],
                  gain: slot_rdata[45:36], level: level_b, pan: slot_rdata[28:21], fade: fade_next_b};
    lane_a_q <= tap_a[1:0];
    lane_b_q <= tap_b[1:0];
  end

  // SAMPLE SELECT
  // Lanes 0 to 3 are word a0, held one cycle, and lanes 4 to 7 are word a1.
  logic [7:0][SAMPLE_W-1:0] lanes;
  slot_info_t sel;
  logic [1:0] lane;
  slot_info_t info_q;
  logic signed [15:0] y2_q;
  logic signed [15:0] y1_q;
  logic signed [15:0] y0_q;
  logic signed [15:0] ym1_q;

  assign lanes = {delay_rdata, delay_prev};
  assign sel = phase[1] ? pair_b_q : pair_a_q;
  assign lane = phase[1] ? lane_b_q : lane_a_q;

  always_ff @(posedge clk) begin
    y2_q <= lanes[3'(lane)];
    y1_q <= lanes[3'(lane) + 3'd1];
    y0_q <= lanes[3'(lane) + 3'd2];
    ym1_q <= lanes[3'(lane) + 3'd3];
    info_q <= sel;
  end

  // SLOT TOKENS
  logic [TOKEN_N-1:0] tok_valid;
  logic [TOKEN_N-1:0] tok_b;
  logic [TOKEN_N-1:0] tok_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid <= '0;
      tok_b <= '0;
      tok_last <= '0;
    end else begin
      tok_valid <= {tok_valid[TOKEN_N-2:0],
                    (state == SWEEP) && !phase[0] && (pair >= 9'd2) && (pair <= 9'(PAIRS + 1))};
      tok_b <= {tok_b[TOKEN_N-2:0], phase[1]};
      tok_last <= {tok_last[TOKEN_N-2:0], phase[1] && (pair == 9'(PAIRS + 1))};
    end
  end

  assign prod_valid = tok_valid[TOKEN_N-1];
  assign prod_last = tok_valid[TOKEN_N-1] && tok_last[TOKEN_N-1];

  // DATAPATH
  logic signed [18:0] xi;
  logic [15:0] wall_state;
  logic [6:0] wall_pole;
  logic signed [15:0] state_next;
  logic [9:0] gain_d;
  logic [4:0] level_d;
  logic [4:0] fade_d;
  logic signed [17:0] scaled;
  logic [7:0] pan_d;

  // the slot fields step on in the cycles where the sample registers hold a slot
  logic advance;

  assign advance = (state == SWEEP) && tick[0];

  erg_interp u_interp (
    .clk,
    .scan_en,
    .advance,
    .y2(y2_q),
    .y1(y1_q),
    .y0(y0_q),
    .ym1(ym1_q),
    .frac(info_q.frac),
    .sample(xi)
  );

  erg_slot_delay #(.W(23), .N(9)) u_wall_delay (
    .clk,
    .scan_en,
    .advance,
    .d({info_q.state, info_q.pole}),
    .q({wall_state, wall_pole})
  );

  erg_wall u_wall (
    .clk,
    .sample(xi),
    .state(wall_state),
    .pole(wall_pole),
    .state_next
  );

  erg_slot_delay #(.W(15), .N(11)) u_gain_delay (
    .clk,
    .scan_en,
    .advance,
    .d({info_q.gain, info_q.level}),
    .q({gain_d, level_d})
  );
  erg_slot_delay #(.W(5), .N(BACK_TAP)) u_fade_delay (.clk, .scan_en, .advance, .d(info_q.fade), .q(fade_d));

  erg_fade u_fade (
    .clk,
    .fade_a(word_a[20:16]),
    .fade_b(slot_rdata[20:16]),
    .level_a,
    .level_b,
    .fade_next_a,
    .fade_next_b,
    .gain(gain_d),
    .level(level_d),
    .state(state_next),
    .scaled
  );

  erg_slot_delay #(.W(8), .N(PAN_TAP)) u_pan_delay (.clk, .scan_en, .advance, .d(info_q.pan), .q(pan_d));

  erg_pan u_pan (
    .clk,
    .first(tok_valid[PAN_TAP]),
    .pan(pan_d),
    .sample(scaled),
    .prod_a,
    .prod_b,
    .feed(prod_feed)
  );

  // WRITE-BACK HOLD
  logic back_a_clk;
  logic back_b_clk;

  erg_clock_gate u_back_a_gate (
    .clk,
    .enable(tok_valid[BACK_TAP] && !tok_b[BACK_TAP]),
    .test_enable(scan_en),
    .gated_clk(back_a_clk)
  );

  erg_clock_gate u_back_b_gate (
    .clk,
    .enable(tok_valid[BACK_TAP] && tok_b[BACK_TAP]),
    .test_enable(scan_en),
    .gated_clk(back_b_clk)
  );

  always_ff @(posedge back_a_clk) begin
    back_a <= {fade_d, state_next};
  end

  always_ff @(posedge back_b_clk) begin
    back_b <= {fade_d, state_next};
  end

  // CHECKS
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> (state == IDLE) || clear);
  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_valid);

endmodule
