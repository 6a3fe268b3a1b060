// Shift register that carries a field along the datapath.
module erg_delay #(
  parameter int W = 1,
  parameter int N = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [N-1:0][W-1:0] stages;

  always_ff @(posedge clk) begin
    stages[0] <= d;
    for (int i = 1; i < N; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  assign q = stages[N-1];

endmodule
