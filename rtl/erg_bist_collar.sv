// BIST collar of one memory: registered BIST port and a sticky read compare.
module erg_bist_collar
  import erg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  input  logic [1:0]            bist_op,
  input  logic [MEM_ADDR_W-1:0] bist_addr,
  input  logic                  bist_data,
  input  logic                  fail_clear,
  input  logic [MEM_DATA_W-1:0] rdata,      // A_DOUT, registered
  output logic                  mem_bist_en,
  output logic                  mem_bist_enable,
  output logic                  mem_bist_write,
  output logic [MEM_ADDR_W-1:0] mem_bist_addr,
  output logic                  mem_bist_data,
  output logic                  fail
);

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
      mem_bist_enable <= 1'b0;
      mem_bist_write <= 1'b0;
    end else begin
      mem_bist_en <= bist_mode;
      mem_bist_enable <= bist_mode && (bist_op == BIST_WRITE || bist_op == BIST_READ);
      mem_bist_write <= bist_op == BIST_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    mem_bist_addr <= bist_addr;
    mem_bist_data <= bist_data;
  end

  // COMPARE
  // The read word is in rdata two cycles after the macro's read edge.
  logic [1:0] reading;
  logic [1:0] expect_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
    end else begin
      reading <= {reading[0], mem_bist_enable && !mem_bist_write};
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= {expect_bit[0], mem_bist_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (fail_clear) begin
      fail <= 1'b0;
    end else if (reading[1] && (rdata != {MEM_DATA_W{expect_bit[1]}})) begin
      fail <= 1'b1;
    end
  end

endmodule
