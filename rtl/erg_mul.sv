// Two-stage multiplier with an added term: two partial products, then one sum.
module erg_mul #(
  parameter int A_W = 16,                 // signed multiplicand
  parameter int B_W = 8,                  // unsigned multiplier
  parameter int LOW_W = 4,                // multiplier bits of the low partial product
  parameter bit ADD_USED = 1'b0,
  parameter int ADD_W = 1,                // signed added term
  parameter int ADD_SHIFT = 0,
  parameter logic [31:0] ROUND = 32'd0,   // constant added before the shift
  parameter int P_W = 24,                 // exact width of the sum
  parameter int SHIFT = 0                 // low bits dropped, rounding toward minus infinity
) (
  input  logic                        clk,
  input  logic signed [A_W-1:0]       a,
  input  logic        [B_W-1:0]       b,
  input  logic signed [ADD_W-1:0]     addend,
  output logic signed [P_W-SHIFT-1:0] p
);

  localparam int HIGH_W = B_W - LOW_W;
  localparam int LOW_P_W = A_W + LOW_W + 1;
  localparam int HIGH_P_W = A_W + HIGH_W + 1;

  logic signed [LOW_P_W-1:0] low_q;
  logic signed [HIGH_P_W-1:0] high_q;
  logic signed [P_W-1:0] addend_term;
  logic signed [P_W-1:0] sum;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_q <= LOW_P_W'(a) * LOW_P_W'($signed({1'b0, b[LOW_W-1:0]}));
    high_q <= HIGH_P_W'(a) * HIGH_P_W'($signed({1'b0, b[B_W-1:LOW_W]}));
  end

  if (ADD_USED) begin : g_addend
    logic signed [ADD_W-1:0] addend_q;

    always_ff @(posedge clk) begin
      addend_q <= addend;
    end

    assign addend_term = P_W'(addend_q) <<< ADD_SHIFT;
  end else begin : g_no_addend
    logic unused_addend;

    assign unused_addend = ^addend;
    assign addend_term = '0;
  end

  // SUM
  assign sum = P_W'(low_q) + (P_W'(high_q) <<< LOW_W) + addend_term + P_W'(ROUND);

  always_ff @(posedge clk) begin
    p <= sum[P_W-1:SHIFT];
  end

  if (SHIFT > 0) begin : g_unused_low
    logic unused_low;

    assign unused_low = ^sum[SHIFT-1:0];
  end

endmodule
