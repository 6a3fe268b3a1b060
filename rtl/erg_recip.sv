// Reciprocal floor(2**24 / divisor) by restoring division, two quotient bits per step.
module erg_recip #(
  parameter int DIVISOR_W = 18
) (
  input  logic                 clk,
  input  logic                 load,
  input  logic                 step,
  input  logic [DIVISOR_W-1:0] divisor,   // at least 65, held from the load to the last step
  output logic [1:0]           digit      // quotient bits, most significant first
);

  localparam int QUOTIENT_W = 18;
  localparam int NUMERATOR_LOG2 = 24;
  localparam int WIDE_W = DIVISOR_W + 1;

  // the numerator bits above the quotient, already divided out
  localparam logic [DIVISOR_W-1:0] REMAINDER_START = DIVISOR_W'(1 << (NUMERATOR_LOG2 - QUOTIENT_W));

  logic [DIVISOR_W-1:0] remainder;
  logic [DIVISOR_W-1:0] remainder_mid;
  logic [DIVISOR_W-1:0] remainder_next;
  logic [1:0] bits_next;

  // ONE QUOTIENT BIT
  // The remainder stays below the divisor, so twice it fits DIVISOR_W + 1 bits.
  function automatic logic [DIVISOR_W:0] quotient_bit(
    input logic [DIVISOR_W-1:0] rem_in,
    input logic [DIVISOR_W-1:0] div_in
  );
    logic [WIDE_W-1:0] doubled;
    logic [WIDE_W:0] diff;
    doubled = {rem_in, 1'b0};
    diff = {1'b0, doubled} - {2'b00, div_in};
    if (diff[WIDE_W]) begin
      quotient_bit = {doubled[DIVISOR_W-1:0], 1'b0};
    end else begin
      quotient_bit = {diff[DIVISOR_W-1:0], 1'b1};
    end
  endfunction

  always_comb begin
    {remainder_mid, bits_next[1]} = quotient_bit(remainder, divisor);
    {remainder_next, bits_next[0]} = quotient_bit(remainder_mid, divisor);
  end

  // STATE
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= REMAINDER_START;
    end else if (step) begin
      remainder <= remainder_next;
      digit <= bits_next;
    end
  end

endmodule
