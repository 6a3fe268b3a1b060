// Field delay for the slot stream, which moves on by one slot every two cycles.
module erg_slot_delay #(
  parameter int W = 1,
  parameter int N = 2  // cycles from d to q; q also holds in the cycle after (N odd) or before (N even)
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,  // high in the cycle where d holds a slot's field
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  localparam int STAGES = (N + 1) / 2;

  logic step_clk;
  logic [STAGES-1:0][W-1:0] stages;

  erg_clock_gate u_gate (
    .clk,
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    stages[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  assign q = stages[STAGES-1];

endmodule
