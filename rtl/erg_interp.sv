// Third-order Lagrange interpolator in Farrow form, nine cycles deep.
module erg_interp (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               advance,  // high while the inputs hold a slot
  input  logic signed [15:0] y2,
  input  logic signed [15:0] y1,
  input  logic signed [15:0] y0,
  input  logic signed [15:0] ym1,
  input  logic        [6:0]  frac,
  output logic signed [18:0] sample
);

  localparam logic [13:0] SIXTH = 14'd10923;  // 65536 / 6

  // COEFFICIENT TERMS
  logic signed [17:0] neg_e1_q;  // -(2*ym1 + y2)
  logic signed [16:0] e3_q;      // y2 - ym1
  logic signed [16:0] m_q;       // y1 - (y0 >>> 1)
  logic signed [15:0] g3_q;      // (y0 - y1) >>> 1
  logic signed [17:0] c2_q;

  always_ff @(posedge clk) begin
    neg_e1_q <= -(18'(ym1) <<< 1) - 18'(y2);
    e3_q <= 17'(y2) - 17'(ym1);
    m_q <= 17'(y1) - 17'(y0 >>> 1);
    g3_q <= 16'((17'(y0) - 17'(y1)) >>> 1);
    c2_q <= 18'((17'(ym1) + 17'(y1)) >>> 1) - 18'(y0);
  end

  // SHARED MULTIPLIER BY SIXTH
  // c3 in the slot's first cycle, then c1 = m - floor(e1 * SIXTH / 2^16) in its second, taken as a
  // ceiling of the negated product.
  logic first_q;
  logic signed [17:0] neg_e1_d;
  logic signed [16:0] m_d;
  logic signed [17:0] sixth_a;
  logic signed [32:0] sixth_addend;
  logic signed [17:0] sixth_p;

  always_ff @(posedge clk) begin
    first_q <= advance;
    neg_e1_d <= neg_e1_q;
    m_d <= m_q;
  end

  assign sixth_a = first_q ? 18'(e3_q) : neg_e1_d;
  assign sixth_addend = first_q ? {g3_q[15], g3_q, 16'h0000} : {m_d, 16'hFFFF};

  erg_mul #(
    .A_W(18), .B_W(14), .LOW_W(7), .ADD_USED(1'b1), .ADD_W(33), .P_W(34), .SHIFT(16)
  ) u_sixth (
    .clk,
    .a(sixth_a),
    .b(SIXTH),
    .addend(sixth_addend),
    .p(sixth_p)
  );

  // ALIGNMENT
  logic signed [17:0] c2_d;
  logic signed [17:0] c1_d;
  logic signed [15:0] y0_d;
  logic [6:0] frac_3;
  logic [6:0] frac_5;
  logic [6:0] frac_7;

  erg_delay #(.W(18), .N(2)) u_c2_delay (.clk, .d(c2_q), .q(c2_d));
  erg_delay #(.W(18), .N(1)) u_c1_delay (.clk, .d(sixth_p), .q(c1_d));
  erg_slot_delay #(.W(16), .N(7)) u_y0_delay (.clk, .scan_en, .advance, .d(y0), .q(y0_d));

  // the fraction is used three, five and seven cycles in
  logic frac_clk;
  logic [3:0][6:0] frac_q;

  erg_clock_gate u_frac_gate (
    .clk,
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(frac_clk)
  );

  always_ff @(posedge frac_clk) begin
    frac_q <= {frac_q[2:0], frac};
  end

  assign frac_3 = frac_q[1];
  assign frac_5 = frac_q[2];
  assign frac_7 = frac_q[3];

  // HORNER STEPS
  logic signed [17:0] v3_c2;
  logic signed [18:0] v2_c1;

  erg_mul #(
    .A_W(18), .B_W(7), .LOW_W(4), .ADD_USED(1'b1), .ADD_W(18), .ADD_SHIFT(7), .P_W(25), .SHIFT(7)
  ) u_v3 (
    .clk,
    .a(sixth_p),
    .b(frac_3),
    .addend(c2_d),
    .p(v3_c2)
  );

  erg_mul #(
    .A_W(18), .B_W(7), .LOW_W(4), .ADD_USED(1'b1), .ADD_W(18), .ADD_SHIFT(7), .P_W(26), .SHIFT(7)
  ) u_v2 (
    .clk,
    .a(v3_c2),
    .b(frac_5),
    .addend(c1_d),
    .p(v2_c1)
  );

  erg_mul #(
    .A_W(19), .B_W(7), .LOW_W(4), .ADD_USED(1'b1), .ADD_W(16), .ADD_SHIFT(7), .P_W(26), .SHIFT(7)
  ) u_v1 (
    .clk,
    .a(v2_c1),
    .b(frac_7),
    .addend(y0_d),
    .p(sample)
  );

endmodule
