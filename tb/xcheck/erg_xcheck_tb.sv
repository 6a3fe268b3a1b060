`timescale 1ns/1ps

module erg_xcheck_tb;

  // CLOCKS
  localparam real CLK_PERIOD = 8.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 32;    // five TCK periods
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #1.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #11.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // PORTS
  // Every input is defined from time 0 and stays idle. The self-test leaves rst_n high from the start,
  // without even a pulse at time 0, and must fail.
  bit          core_reset = !$test$plusargs("no_core_reset");
  logic        rst_n = !core_reset;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        ain_valid = 1'b0;
  logic [23:0] ain_data = '0;
  logic [2:0]  ain_index = '0;
  logic        fout_ready = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  logic        ain_ready;
  logic        fout_valid;
  logic [23:0] fout_data;
  logic [3:0]  fout_index;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;
  logic        tdo;
  logic        tdo_en;
  logic [19:0] scan_out;

  erg dut (
    .clk(clk),
    .rst_n(rst_n),
    .ain_valid(ain_valid),
    .ain_ready(ain_ready),
    .ain_data(ain_data),
    .ain_index(ain_index),
    .fout_valid(fout_valid),
    .fout_ready(fout_ready),
    .fout_data(fout_data),
    .fout_index(fout_index),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pready(pready),
    .prdata(prdata),
    .pslverr(pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // The handshake and flag outputs of the top; data outputs are only printed
  localparam int CONTROLS = 5;
  localparam string CONTROL_NAMES[CONTROLS] = '{"ain_ready", "fout_valid", "pready", "pslverr", "tdo_en"};
  logic [CONTROLS-1:0] controls;
  int unknown_samples[CONTROLS];

  assign controls = {tdo_en, pslverr, pready, fout_valid, ain_ready};

  // SEQUENCE
  int checked = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    $display("resets released at %0.1f ns (rst_n %s)", $realtime, core_reset ? "asserted before" : "never asserted");

    // every cycle out of reset counts, so a control output that only settles later still fails
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) unknown_samples[i]++;
      end
      checked++;
    end
    report();
    $finish;
  end

  task automatic report();
    int failures = 0;

    $display("outputs at %0.1f ns, after %0d core cycles out of reset:", $realtime, CHECK_CYCLES);
    $display("  ain_ready  %b", ain_ready);
    $display("  fout_valid %b", fout_valid);
    $display("  fout_data  %h", fout_data);
    $display("  fout_index %h", fout_index);
    $display("  pready     %b", pready);
    $display("  prdata     %h", prdata);
    $display("  pslverr    %b", pslverr);
    $display("  tdo        %b", tdo);
    $display("  tdo_en     %b", tdo_en);
    $display("  scan_out   %h", scan_out);

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] > 0) begin
        $error("%s was X or Z in %0d of %0d samples", CONTROL_NAMES[i], unknown_samples[i], checked);
        failures++;
      end
    end
    if (failures == 0 && checked == CHECK_CYCLES) begin
      $display("XCHECK PASS: %0d control outputs defined in all %0d samples", CONTROLS, checked);
    end else begin
      $display("XCHECK FAIL: %0d control outputs X or Z", failures);
    end
  endtask

  // a run that hangs is stopped and fails
  initial begin
    #((RESET_CYCLES + CHECK_CYCLES + 50) * CLK_PERIOD);
    $error("time limit reached");
    $finish;
  end

endmodule
