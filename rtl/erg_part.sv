// Hardened partition: engines, update queues, feed accumulator and BIST collars.
module erg_part
  import erg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  input  logic        frame_start,
  input  logic [15:0] frame_sample0,
  input  logic [15:0] frame_sample1,
  output logic        frame_done,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic        upd_engine,
  input  logic [7:0]  upd_pair,
  input  logic [42:0] upd_path,

  input  logic [3:0]  feed_sel,
  output logic [31:0] feed_sum,

  input  logic        bist_mode,
  input  logic [1:0]  bist_op,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  localparam int ENGINES = ENGINES_PER_PART;
  localparam int PROD_W = 18;

  // RESET
  // the checks below are disabled during reset
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  erg_reset_sync u_reset_sync (
    .clk,
    .rst_in_n(rst_n),
    .test_mode,
    .rst_out_n(rst_sync_n)
  );

  // chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // INPUT REGISTERS
  logic start_q;
  logic upd_valid_q;
  logic bist_mode_q;
  logic [1:0] bist_op_q;
  logic bist_clear_q;
  logic [SAMPLE_W-1:0] sample0_q;
  logic upd_engine_q;
  logic [PAIR_W-1:0] upd_pair_q;
  logic [PATH_W-1:0] upd_path_q;
  logic [3:0] feed_sel_q;
  logic [MEM_ADDR_W-1:0] bist_addr_q;
  logic bist_data_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      start_q <= 1'b0;
      upd_valid_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_op_q <= BIST_NONE;
      bist_clear_q <= 1'b0;
    end else begin
      start_q <= frame_start;
      upd_valid_q <= upd_valid;
      bist_mode_q <= bist_mode;
      bist_op_q <= bist_op;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    sample0_q <= frame_sample0;
    upd_engine_q <= upd_engine;
    upd_pair_q <= upd_pair;
    upd_path_q <= upd_path;
    feed_sel_q <= feed_sel;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  logic clear_start;
  logic fail_clear;

  assign clear_start = bist_clear_q && !bist_mode_q;
  assign fail_clear = bist_clear_q && bist_mode_q;

  // ENGINE INPUTS
  // Engine 1 starts one cycle after engine 0, so their products reach the accumulator in alternate cycles.
  logic [ENGINES-1:0] eng_start;
  logic [ENGINES-1:0][SAMPLE_W-1:0] eng_sample;

  assign eng_start[0] = start_q;
  assign eng_sample[0] = sample0_q;

  if (ENGINES > 1) begin : g_stagger
    logic [SAMPLE_W-1:0] sample1_q;
    logic start_late;
    logic [SAMPLE_W-1:0] sample_late;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        start_late <= 1'b0;
      end else begin
        start_late <= start_q;
      end
    end

    always_ff @(posedge clk) begin
      sample1_q <= frame_sample1;
      sample_late <= sample1_q;
    end

    assign eng_start[1] = start_late;
    assign eng_sample[1] = sample_late;
  end else begin : g_single
    logic unused_sample1;

    assign unused_sample1 = ^frame_sample1;
  end

  // ENGINES
  logic [ENGINES-1:0] eng_clearing;
  logic [ENGINES-1:0] queue_roomy;
  logic [ENGINES-1:0] prod_valid;
  logic [ENGINES-1:0] prod_last;
  logic [ENGINES-1:0][3:0] prod_feed;
  logic [ENGINES-1:0][PROD_W-1:0] prod_a;
  logic [ENGINES-1:0][PROD_W-1:0] prod_b;
  logic [ENGINES-1:0] delay_fail;
  logic [ENGINES-1:0] slot_fail;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic head_valid;
    logic [PAIR_W-1:0] head_pair;
    logic [PATH_W-1:0] head_path;
    logic head_pop;
    logic delay_bist_en;
    logic delay_bist_enable;
    logic delay_bist_write;
    logic [MEM_ADDR_W-1:0] delay_bist_addr;
    logic delay_bist_data;
    logic [MEM_DATA_W-1:0] delay_rdata;
    logic slot_bist_en;
    logic slot_bist_enable;
    logic slot_bist_write;
    logic [MEM_ADDR_W-1:0] slot_bist_addr;
    logic slot_bist_data;
    logic [MEM_DATA_W-1:0] slot_rdata;

    erg_upd_queue u_queue (
      .clk,
      .rst_n(rst_sync_n),
      .scan_en,
      .flush(clear_start || eng_clearing[e]),
      .push(upd_valid_q && (upd_engine_q == 1'(e))),
      .push_pair(upd_pair_q),
      .push_path(upd_path_q),
      .snap(start_q),
      .pop(head_pop),
      .head_valid,
      .head_pair,
      .head_path,
      .roomy(queue_roomy[e])
    );

    erg_engine #(.PROD_W(PROD_W)) u_engine (
      .clk,
      .rst_n(rst_sync_n),
      .scan_en,
      .start(eng_start[e]),
      .sample(eng_sample[e]),
      .clear(clear_start),
      .clearing(eng_clearing[e]),
      .head_valid,
      .head_pair,
      .head_path,
      .head_pop,
      .prod_valid(prod_valid[e]),
      .prod_last(prod_last[e]),
      .prod_feed(prod_feed[e]),
      .prod_a(prod_a[e]),
      .prod_b(prod_b[e]),
      .delay_bist_en,
      .delay_bist_enable,
      .delay_bist_write,
      .delay_bist_addr,
      .delay_bist_data,
      .delay_rdata,
      .slot_bist_en,
      .slot_bist_enable,
      .slot_bist_write,
      .slot_bist_addr,
      .slot_bist_data,
      .slot_rdata
    );

    erg_bist_collar u_delay_collar (
      .clk,
      .rst_n(rst_sync_n),
      .bist_mode(bist_mode_q),
      .bist_op(bist_op_q),
      .bist_addr(bist_addr_q),
      .bist_data(bist_data_q),
      .fail_clear,
      .rdata(delay_rdata),
      .mem_bist_en(delay_bist_en),
      .mem_bist_enable(delay_bist_enable),
      .mem_bist_write(delay_bist_write),
      .mem_bist_addr(delay_bist_addr),
      .mem_bist_data(delay_bist_data),
      .fail(delay_fail[e])
    );

    erg_bist_collar u_slot_collar (
      .clk,
      .rst_n(rst_sync_n),
      .bist_mode(bist_mode_q),
      .bist_op(bist_op_q),
      .bist_addr(bist_addr_q),
      .bist_data(bist_data_q),
      .fail_clear,
      .rdata(slot_rdata),
      .mem_bist_en(slot_bist_en),
      .mem_bist_enable(slot_bist_enable),
      .mem_bist_write(slot_bist_write),
      .mem_bist_addr(slot_bist_addr),
      .mem_bist_data(slot_bist_data),
      .fail(slot_fail[e])
    );
  end

  // FEED ACCUMULATOR
  logic clearing;
  logic flush;

  assign clearing = |eng_clearing;

  erg_feed_acc #(.PROD_W(PROD_W)) u_feed_acc (
    .clk,
    .rst_n(rst_sync_n),
    .scan_en,
    .clear(clearing),
    .valid(prod_valid),
    .feed(prod_feed),
    .prod_a,
    .prod_b,
    .last(prod_last[ENGINES-1]),
    .feed_sel(feed_sel_q),
    .flush,
    .feed_sum
  );

  // STATUS
  logic frame_active;
  logic [3:0] fail_bits;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frame_active <= 1'b0;
    end else if (clear_start || flush) begin
      frame_active <= 1'b0;
    end else if (start_q) begin
      frame_active <= 1'b1;
    end
  end

  always_comb begin
    fail_bits = '0;
    for (int e = 0; e < ENGINES; e++) begin
      fail_bits[2*e] = delay_fail[e];
      fail_bits[2*e+1] = slot_fail[e];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frame_done <= 1'b0;
      upd_ready <= 1'b0;
      bist_fail <= '0;
    end else begin
      frame_done <= !(frame_active || start_q || clear_start || clearing);
      upd_ready <= &queue_roomy;
      bist_fail <= fail_bits;
    end
  end

  // CHECKS
  a_start_when_done: assert property (@(posedge clk) disable iff (!rst_sync_n) start_q |-> !frame_active && !clearing);

endmodule
