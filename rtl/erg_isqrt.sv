// Floor square root, two root bits per step.
module erg_isqrt #(
  parameter int WIDTH = 36  // radicand bits, a multiple of 4
) (
  input  logic                 clk,
  input  logic                 load,
  input  logic                 step,
  input  logic [WIDTH-1:0]     radicand,
  output logic [WIDTH/2-1:0]   root
);

  localparam int ROOT_W = WIDTH / 2;
  localparam int REM_W = ROOT_W + 1;
  localparam int WIDE_W = ROOT_W + 3;

  logic [WIDTH-1:0] bits;
  logic [REM_W-1:0] remainder;
  logic [REM_W-1:0] remainder_mid;
  logic [REM_W-1:0] remainder_next;
  logic [ROOT_W-1:0] root_mid;
  logic [ROOT_W-1:0] root_next;

  // ONE ROOT BIT
  // The remainder never exceeds twice the partial root, so it fits ROOT_W + 1 bits.
  function automatic logic [REM_W+ROOT_W-1:0] root_bit(
    input logic [REM_W-1:0] rem_in,
    input logic [ROOT_W-1:0] root_in,
    input logic [1:0] pair
  );
    logic [WIDE_W-1:0] wide;
    logic [WIDE_W-1:0] trial;
    logic [WIDE_W-1:0] diff;
    wide = {rem_in, pair};
    trial = {1'b0, root_in, 2'b01};
    diff = wide - trial;
    if (diff[WIDE_W-1]) begin
      root_bit = {wide[REM_W-1:0], root_in[ROOT_W-2:0], 1'b0};
    end else begin
      root_bit = {diff[REM_W-1:0], root_in[ROOT_W-2:0], 1'b1};
    end
  endfunction

  always_comb begin
    {remainder_mid, root_mid} = root_bit(remainder, root, bits[WIDTH-1-:2]);
    {remainder_next, root_next} = root_bit(remainder_mid, root_mid, bits[WIDTH-3-:2]);
  end

  // STATE
  always_ff @(posedge clk) begin
    if (load) begin
      bits <= radicand;
      remainder <= '0;
      root <= '0;
    end else if (step) begin
      bits <= {bits[WIDTH-5:0], 4'd0};
      remainder <= remainder_next;
      root <= root_next;
    end
  end

endmodule
