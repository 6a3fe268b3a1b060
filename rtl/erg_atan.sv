// Vectoring CORDIC for the azimuth of (dx, dy), one iteration per step.
module erg_atan
  import erg_pkg::*;
#(
  parameter int IN_W = 17
) (
  input  logic                   clk,
  input  logic                   load,
  input  logic                   step,
  input  logic signed [IN_W-1:0] dx,
  input  logic signed [IN_W-1:0] dy,
  output logic [PAN_W-1:0]       pan
);

  // The gain of 1.65 on a vector of length below sqrt(2) * 2**(IN_W-1) fits two more bits.
  localparam int XY_W = IN_W + 2;
  localparam int STEP_W = $clog2(ATAN_STEPS);

  logic signed [XY_W-1:0] x;
  logic signed [XY_W-1:0] y;
  logic [15:0] z;
  logic [STEP_W-1:0] index;
  logic signed [XY_W-1:0] x_shifted;
  logic signed [XY_W-1:0] y_shifted;
  logic [15:0] angle;

  // ANGLE TABLE
  always_comb begin
    case (index)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;

  // ITERATION
  always_ff @(posedge clk) begin
    if (load) begin
      index <= '0;
      if (dx < 0) begin
        x <= -XY_W'(dx);
        y <= -XY_W'(dy);
        z <= 16'h8000;
      end else begin
        x <= XY_W'(dx);
        y <= XY_W'(dy);
        z <= 16'h0000;
      end
    end else if (step) begin
      index <= index + 1'b1;
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  // ROUNDING
  assign pan = z[15:8] + PAN_W'(z[7]);

endmodule
