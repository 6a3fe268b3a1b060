// Constant-power pan of a scaled slot sample onto two neighbouring feeds.
module erg_pan (
  input  logic               clk,
  input  logic               first,   // with pan: the slot's first cycle
  input  logic [7:0]         pan,     // one cycle ahead of sample
  input  logic signed [17:0] sample,
  output logic signed [17:0] prod_a,
  output logic signed [17:0] prod_b,
  output logic [3:0]         feed
);

  // round(4096 cos(q pi / 32)); the sine of q is the cosine of 16 - q
  function automatic logic [12:0] cosine(input logic [3:0] q);
    case (q)
      4'd0: return 13'd4096;
      4'd1: return 13'd4076;
      4'd2: return 13'd4017;
      4'd3: return 13'd3920;
      4'd4: return 13'd3784;
      4'd5: return 13'd3612;
      4'd6: return 13'd3406;
      4'd7: return 13'd3166;
      4'd8: return 13'd2896;
      4'd9: return 13'd2598;
      4'd10: return 13'd2276;
      4'd11: return 13'd1931;
      4'd12: return 13'd1567;
      4'd13: return 13'd1189;
      4'd14: return 13'd799;
      default: return 13'd401;
    endcase
  endfunction

  function automatic logic [12:0] sine(input logic [3:0] q);
    return (q == 4'd0) ? 13'd0 : cosine(4'd0 - q);
  endfunction

  // COEFFICIENTS
  // One multiplier serves both products: the cosine in the slot's first cycle, the sine in its second.
  logic [12:0] coef_q;
  logic [12:0] sin_q;
  logic cos_cycle_q;
  logic signed [17:0] sample_q;

  always_ff @(posedge clk) begin
    coef_q <= first ? cosine(pan[3:0]) : sin_q;
    sin_q <= sine(pan[3:0]);
    cos_cycle_q <= first;
    sample_q <= sample;
  end

  erg_delay #(.W(4), .N(4)) u_feed_delay (.clk, .d(pan[7:4]), .q(feed));

  // PRODUCTS
  logic signed [17:0] product;

  erg_mul #(
    .A_W(18), .B_W(13), .LOW_W(6), .P_W(30), .SHIFT(12)
  ) u_mul (
    .clk,
    .a(cos_cycle_q ? sample : sample_q),
    .b(coef_q),
    .addend(1'b0),
    .p(product)
  );

  always_ff @(posedge clk) begin
    prod_a <= product;
  end

  assign prod_b = product;

endmodule
