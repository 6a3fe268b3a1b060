// One-pole wall filter on the interpolated sample, four cycles deep.
module erg_wall (
  input  logic               clk,
  input  logic signed [18:0] sample,
  input  logic signed [15:0] state,
  input  logic        [6:0]  pole,
  output logic signed [15:0] state_next
);

  // DIFFERENCE AND COEFFICIENT
  logic signed [19:0] diff_q;
  logic [7:0] coef_q;  // 128 - pole, 1 to 128
  logic signed [15:0] state_q;

  always_ff @(posedge clk) begin
    diff_q <= 20'(sample) - 20'(state);
    coef_q <= 8'd128 - 8'(pole);
    state_q <= state;
  end

  // STATE + ((DIFF * COEF) >>> 7)
  logic signed [19:0] sum;

  erg_mul #(
    .A_W(20), .B_W(8), .LOW_W(4), .ADD_USED(1'b1), .ADD_W(16), .ADD_SHIFT(7), .P_W(27), .SHIFT(7)
  ) u_mul (
    .clk,
    .a(diff_q),
    .b(coef_q),
    .addend(state_q),
    .p(sum)
  );

  // SATURATION
  always_ff @(posedge clk) begin
    if (sum > 20'sd32767) begin
      state_next <= 16'sh7FFF;
    end else if (sum < -20'sd32768) begin
      state_next <= -16'sh8000;
    end else begin
      state_next <= sum[15:0];
    end
  end

endmodule
