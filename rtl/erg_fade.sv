// Crossfade of a slot pair and the gain applied to each slot.
module erg_fade (
  input  logic               clk,

  // pair resolution, combinational
  input  logic [4:0]         fade_a,
  input  logic [4:0]         fade_b,
  output logic [4:0]         level_a,
  output logic [4:0]         level_b,
  output logic [4:0]         fade_next_a,
  output logic [4:0]         fade_next_b,

  // gain, level two cycles ahead of state
  input  logic [9:0]         gain,
  input  logic [4:0]         level,
  input  logic signed [15:0] state,
  output logic signed [17:0] scaled
);

  // PAIR RESOLUTION
  // When both slots are active the older one (larger r, slot a on a tie) drops to idle with r = 0.
  logic [4:0] resolved_a;
  logic [4:0] resolved_b;

  always_comb begin
    resolved_a = fade_a;
    resolved_b = fade_b;
    if (fade_a[4] && fade_b[4]) begin
      if (fade_a[3:0] < fade_b[3:0]) begin
        resolved_b = 5'b0_0000;
      end else begin
        resolved_a = 5'b0_0000;
      end
    end
  end

  function automatic logic [4:0] slot_level(input logic [4:0] fade);
    return fade[4] ? 5'(fade[3:0]) + 5'd1 : 5'd15 - 5'(fade[3:0]);
  endfunction

  function automatic logic [4:0] next_fade(input logic [4:0] fade);
    return {fade[4], (fade[3:0] == 4'hF) ? 4'hF : fade[3:0] + 4'd1};
  endfunction

  assign level_a = slot_level(resolved_a);
  assign level_b = slot_level(resolved_b);
  assign fade_next_a = next_fade(resolved_a);
  assign fade_next_b = next_fade(resolved_b);

  // GAIN: ge = (gain * level) >> 4
  logic signed [10:0] gain_level;

  erg_mul #(
    .A_W(11), .B_W(5), .LOW_W(3), .P_W(15), .SHIFT(4)
  ) u_level (
    .clk,
    .a($signed({1'b0, gain})),
    .b(level),
    .addend(1'b0),
    .p(gain_level)
  );

  // SCALED SAMPLE: (state * ge) >>> 8
  erg_mul #(
    .A_W(16), .B_W(10), .LOW_W(5), .P_W(26), .SHIFT(8)
  ) u_gain (
    .clk,
    .a(state),
    .b(gain_level[9:0]),
    .addend(1'b0),
    .p(scaled)
  );

  logic unused_sign;

  assign unused_sign = gain_level[10];

endmodule
