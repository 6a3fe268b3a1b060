// 512 x 64 single-port memory with its BIST port.
module erg_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // the macro is disabled while scan shifts
  logic mem_enable;
  logic bist_mem_enable;

  assign mem_enable = enable & ~scan_en;
  assign bist_mem_enable = bist_enable & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(mem_enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM(wmask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_mem_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(~bist_write),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
