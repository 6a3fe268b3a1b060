// Floor square root, two root bits per step.
module erg_isqrt #(
  parameter int WIDTH = 36  // radicand bits, even
) (
  input  logic                 clk,
  input  logic                 load,
  input  logic                 step,
  input  logic [WIDTH-1:0]     radicand,
  output logic [WIDTH/2-1:0]   root     // valid after ceil(WIDTH / 4) steps
);

  // the radicand is padded at the top to whole steps of four bits
  localparam int FULL_W = (WIDTH + 3) / 4 * 4;
  localparam int ROOT_W = FULL_W / 2;
  localparam int REM_W = ROOT_W + 1;
  localparam int WIDE_W = ROOT_W + 3;

  logic [FULL_W-1:0] bits;
  logic [REM_W-1:0] remainder;
  logic [REM_W-1:0] remainder_mid;
  logic [REM_W-1:0] remainder_next;
  logic [ROOT_W-1:0] partial;
  logic [ROOT_W-1:0] partial_mid;
  logic [ROOT_W-1:0] partial_next;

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
    {remainder_mid, partial_mid} = root_bit(remainder, partial, bits[FULL_W-1-:2]);
    {remainder_next, partial_next} = root_bit(remainder_mid, partial_mid, bits[FULL_W-3-:2]);
  end

  // STATE
  always_ff @(posedge clk) begin
    if (load) begin
      bits <= FULL_W'(radicand);
      remainder <= '0;
      partial <= '0;
    end else if (step) begin
      bits <= {bits[FULL_W-5:0], 4'd0};
      remainder <= remainder_next;
      partial <= partial_next;
    end
  end

  // the top root bit of a padded radicand is always 0
  generate
    if (FULL_W == WIDTH) begin : g_whole
      assign root = partial;
    end else begin : g_padded
      /* verilator lint_off UNUSEDSIGNAL */
      logic [ROOT_W-1:0] partial_all;
      /* verilator lint_on UNUSEDSIGNAL */
      assign partial_all = partial;
      assign root = partial_all[WIDTH/2-1:0];
    end
  endgenerate

endmodule
