// Shift bench for the stitched partition, or with SCAN_TOP for the top: a random pattern through every scan chain in shift mode.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 5;
`endif
  localparam realtime PERIOD = 20.0;  // tester clock, 50 MHz
  localparam int TAIL = 256;          // bits compared after the chain is full

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // clk, pclk and tck in phase, resets released, system inputs idle
  erg dut (
    .clk,
    .rst_n(1'b1),
    .ain_valid(1'b0),
    .ain_ready(),
    .ain_data('0),
    .ain_index('0),
    .fout_valid(),
    .fout_ready(1'b0),
    .fout_data(),
    .fout_index(),
    .pclk(clk),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr('0),
    .pwdata('0),
    .pready(),
    .prdata(),
    .pslverr(),
    .tck(clk),
    .trst_n(1'b1),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .tdo_en(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in,
    .scan_out
  );
`else
  erg_part dut (
    .clk,
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in,
    .scan_out,
    .frame_start(1'b0),
    .frame_sample0('0),
    .frame_sample1('0),
    .frame_done(),
    .upd_valid(1'b0),
    .upd_ready(),
    .upd_engine(1'b0),
    .upd_pair('0),
    .upd_path('0),
    .feed_sel('0),
    .feed_sum(),
    .bist_mode(1'b0),
    .bist_op('0),
    .bist_addr('0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail()
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  int expected [CHAINS];
  int longest;
  int cycles;
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // MEASURED LENGTH
  // Smallest delay d at which every bit seen equals the bit sent d cycles earlier
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= cycles - TAIL; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - delay]) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int failures = 0;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no expected length for chain %0d", chain);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = longest + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // SHIFT
    // A new bit is driven 2 ns after each rising edge and the outputs are read 2 ns before the next
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD - 4);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      @(posedge clk);
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = measured_length(chain);
      $display("chain %0d length %0d expected %0d", chain, length, expected[chain]);
      if (length != expected[chain]) begin
        $display("chain %0d FAILED: pattern came out after %0d cycles, expected %0d", chain, length, expected[chain]);
        failures++;
      end
    end
    if (failures != 0) $fatal(1, "scan shift failed on %0d chains", failures);
    $display("scan shift passed: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
