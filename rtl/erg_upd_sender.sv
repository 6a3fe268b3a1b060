// Update sender: the top's register stage in front of one partition's update port.
module erg_upd_sender
  import erg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic              engine,
  input  logic [PAIR_W-1:0] pair,
  input  logic [PATH_W-1:0] path,
  output logic              upd_valid,
  output logic              upd_engine,
  output logic [PAIR_W-1:0] upd_pair,
  output logic [PATH_W-1:0] upd_path
);

  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= load;
    end
  end

  erg_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    upd_engine <= engine;
    upd_pair <= pair;
    upd_path <= path;
  end

endmodule
