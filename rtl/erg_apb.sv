// APB registers: staged and committed geometry, commit and the APB side of the geometry fetch.
module erg_apb
  import erg_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,         // synchronized
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,          // bits 31:16 are not used by any register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  input  logic        fetch_req,       // from the core clock domain
  output logic        fetch_ack,
  output logic        commit_pending,
  output geometry_t   committed,
  input  logic        pass_busy        // from the core clock domain
);

  localparam geometry_t GEOMETRY_RESET = geometry_t'({MIX_SHIFT_RESET, {(GEOM_W - 4){1'b0}}});

  // word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_COMMIT = 10'd2;
  localparam logic [9:0] WORD_MIX = 10'd3;
  localparam int WORD_ROOM = 4;
  localparam int WORD_LISTENER = 8;
  localparam int WORD_SOURCE = 16;
  localparam int WORD_WALL = 48;

  // coordinate registers: room 0 to 2, listener 3 to 5, source s axis a at 6 + 3s + a
  function automatic logic [9:0] coord_word(int c);
    if (c < 3) begin
      return 10'(WORD_ROOM + c);
    end else if (c < 6) begin
      return 10'(WORD_LISTENER + c - 3);
    end else begin
      return 10'(WORD_SOURCE + 4 * ((c - 6) / 3) + (c - 6) % 3);
    end
  endfunction

  // SYNCHRONIZERS
  logic fetch_req_sync;
  logic pass_busy_sync;

  erg_sync u_fetch_req_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(fetch_req),
    .q(fetch_req_sync)
  );

  erg_sync u_pass_busy_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(pass_busy),
    .q(pass_busy_sync)
  );

  // ADDRESS DECODE
  logic [9:0] word;
  logic aligned;
  logic hit_id;
  logic hit_status;
  logic hit_commit;
  logic hit_mix;
  logic [GEOM_COORDS-1:0] hit_coord;
  logic [WALLS-1:0] hit_wall;
  logic mapped;
  logic access_error;

  assign word = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);
  assign hit_id = aligned && (word == WORD_ID);
  assign hit_status = aligned && (word == WORD_STATUS);
  assign hit_commit = aligned && (word == WORD_COMMIT);
  assign hit_mix = aligned && (word == WORD_MIX);

  always_comb begin
    for (int c = 0; c < GEOM_COORDS; c++) begin
      hit_coord[c] = aligned && (word == coord_word(c));
    end
    for (int w = 0; w < WALLS; w++) begin
      hit_wall[w] = aligned && (word == 10'(WORD_WALL + w));
    end
  end

  assign mapped = hit_id || hit_status || hit_commit || hit_mix || (|hit_coord) || (|hit_wall);
  assign access_error = !mapped || (pwrite && (hit_id || hit_status));

  // TRANSFER
  logic access;
  logic write_ok;
  logic commit_now;

  assign access = psel && penable && pready;
  assign write_ok = access && pwrite && !access_error;
  assign commit_now = write_ok && hit_commit && pwdata[0];

  // STAGED REGISTERS
  // Each register has a clock gate of its own, which saves the hold multiplexers as well as power. Every gate of a
  // register with a reset value is also open during reset, so the reset is applied on clock edges too and does not
  // rely on an edge of the reset itself.
  logic [COORD_W-1:0] coord [GEOM_COORDS];
  logic [BETA_W-1:0] beta [WALLS];
  logic [DAMP_W-1:0] damp [WALLS];
  logic [3:0] mix_shift;

  for (genvar c = 0; c < GEOM_COORDS; c++) begin : g_coord
    logic gated_clk;
    logic [COORD_W-1:0] value;

    erg_clock_gate u_gate (
      .clk(pclk),
      .enable((write_ok && hit_coord[c]) || !presetn),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge presetn) begin
      if (!presetn) begin
        value <= '0;
      end else begin
        value <= pwdata[COORD_W-1:0];
      end
    end

    assign coord[c] = value;
  end

  for (genvar w = 0; w < WALLS; w++) begin : g_wall
    logic gated_clk;
    logic [BETA_W-1:0] beta_value;
    logic [DAMP_W-1:0] damp_value;

    erg_clock_gate u_gate (
      .clk(pclk),
      .enable((write_ok && hit_wall[w]) || !presetn),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge presetn) begin
      if (!presetn) begin
        beta_value <= '0;
        damp_value <= '0;
      end else begin
        beta_value <= pwdata[7:0];
        damp_value <= pwdata[14:8];
      end
    end

    assign beta[w] = beta_value;
    assign damp[w] = damp_value;
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      mix_shift <= MIX_SHIFT_RESET;
    end else if (write_ok && hit_mix) begin
      mix_shift <= pwdata[3:0];
    end
  end

  geometry_t staged;

  always_comb begin
    staged.mix_shift = mix_shift;
    for (int w = 0; w < WALLS; w++) begin
      staged.beta[w] = beta[w];
      staged.damp[w] = damp[w];
    end
    for (int a = 0; a < 3; a++) begin
      staged.room[a] = coord[a];
      staged.listener[a] = coord[3 + a];
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int a = 0; a < 3; a++) begin
        staged.source[s][a] = coord[6 + 3 * s + a];
      end
    end
  end

  // COMMITTED BANK
  logic commit_clk;

  erg_clock_gate u_commit_gate (
    .clk(pclk),
    .enable(commit_now || !presetn),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge presetn) begin
    if (!presetn) begin
      committed <= GEOMETRY_RESET;
    end else begin
      committed <= staged;
    end
  end

  // FETCH HANDSHAKE
  // A fetch never starts in the cycle that completes a commit, so the core always captures a settled bank.
  logic freeze;
  logic unfreeze;
  logic frozen_next;

  assign freeze = fetch_req_sync && !fetch_ack && !commit_now;
  assign unfreeze = !fetch_req_sync && fetch_ack;
  assign frozen_next = freeze || (fetch_ack && !unfreeze);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      fetch_ack <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      fetch_ack <= frozen_next;
      if (commit_now) begin
        commit_pending <= 1'b1;
      end else if (freeze) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // RESPONSE
  // Read data, error and ready are registered from the setup phase. A COMMIT write waits with pready low while the bank
  // is frozen.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_status) begin
      read_value[2:0] = {pass_busy_sync, fetch_ack, commit_pending};
    end
    if (hit_mix) begin
      read_value[3:0] = mix_shift;
    end
    for (int c = 0; c < GEOM_COORDS; c++) begin
      if (hit_coord[c]) begin
        read_value[COORD_W-1:0] = coord[c];
      end
    end
    for (int w = 0; w < WALLS; w++) begin
      if (hit_wall[w]) begin
        read_value[14:0] = {damp[w], beta[w]};
      end
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= !(psel && pwrite && hit_commit && frozen_next);
      pslverr <= psel && access_error;
      prdata <= (psel && !pwrite) ? read_value : '0;
    end
  end

endmodule
