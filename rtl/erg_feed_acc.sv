// Feed accumulators of the partition and the hold bank that the top reads.
module erg_feed_acc
  import erg_pkg::*;
#(
  parameter int PROD_W = 18
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    clear,
  input  logic [ENGINES_PER_PART-1:0]             valid,
  input  logic [ENGINES_PER_PART-1:0][3:0]        feed,
  input  logic [ENGINES_PER_PART-1:0][PROD_W-1:0] prod_a,
  input  logic [ENGINES_PER_PART-1:0][PROD_W-1:0] prod_b,
  input  logic                                    last,
  input  logic [3:0]                              feed_sel,
  output logic                                    flush,
  output logic [FEED_SUM_W-1:0]                   feed_sum
);

  // MERGE
  // The engines are one cycle apart, so at most one offers products in a cycle.
  logic [3:0] sel_feed;
  logic [PROD_W-1:0] sel_a;
  logic [PROD_W-1:0] sel_b;
  logic merged_valid;
  logic [FEEDS-1:0] hit_a;
  logic [FEEDS-1:0] hit_b;
  logic signed [PROD_W-1:0] merged_a;
  logic signed [PROD_W-1:0] merged_b;

  always_comb begin
    sel_feed = '0;
    sel_a = '0;
    sel_b = '0;
    for (int e = 0; e < ENGINES_PER_PART; e++) begin
      if (valid[e]) begin
        sel_feed = sel_feed | feed[e];
        sel_a = sel_a | prod_a[e];
        sel_b = sel_b | prod_b[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_a <= FEEDS'(1) << sel_feed;
    hit_b <= FEEDS'(1) << (sel_feed + 4'd1);
    merged_a <= sel_a;
    merged_b <= sel_b;
  end

  // FLUSH: two cycles after the last product, once it is in its accumulator
  logic last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 1'b0;
      flush <= 1'b0;
    end else begin
      last_q <= last;
      flush <= last_q;
    end
  end

  // ACCUMULATORS
  logic [FEEDS-1:0][FEED_SUM_W-1:0] acc;

  for (genvar f = 0; f < FEEDS; f++) begin : g_acc
    always_ff @(posedge clk) begin
      if (clear || flush) begin
        acc[f] <= '0;
      end else if (merged_valid && (hit_a[f] || hit_b[f])) begin
        acc[f] <= acc[f] + FEED_SUM_W'(hit_a[f] ? merged_a : merged_b);
      end
    end
  end

  // HOLD BANK
  // A clearing leaves the bank alone, so sums rendered before a BIST run are still read after it.
  logic hold_clk;
  logic [FEEDS-1:0][FEED_SUM_W-1:0] hold;

  erg_clock_gate u_hold_gate (
    .clk,
    .enable(flush),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= acc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_sum <= '0;
    end else begin
      feed_sum <= hold[feed_sel];
    end
  end

  // CHECKS
  a_one_engine: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(valid));
  a_flush_quiet: assert property (@(posedge clk) disable iff (!rst_n) flush |-> !merged_valid);

endmodule
