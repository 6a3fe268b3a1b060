// Core side of the geometry fetch: request, candidate capture, check and the fetched copy.
module erg_fetch
  import erg_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      fetch_ack,         // from the APB clock domain
  input  logic      commit_pending,    // from the APB clock domain
  input  geometry_t committed,         // from the APB clock domain, frozen while fetch_ack is high
  output logic      fetch_req,
  output geometry_t geometry,
  output logic      fetch_done,        // a fetch was accepted
  output logic      first_fetch_ended  // the first fetch after reset has ended
);

  localparam geometry_t GEOMETRY_RESET = geometry_t'({MIX_SHIFT_RESET, {(GEOM_W - 4){1'b0}}});

  // four cycles cover the synchronizer and a late metastable resolution of fetch_ack
  localparam int CHECK_CYCLES = 4;
  // longer than the skew between the two synchronizers, shorter than the shortest presetn
  localparam int WITHDRAW_CYCLES = 3;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CHECK,
    RELEASE
  } fetch_state_t;

  // SYNCHRONIZERS
  logic ack_sync;
  logic pending_sync;

  erg_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fetch_ack),
    .q(ack_sync)
  );

  erg_sync u_pending_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_pending),
    .q(pending_sync)
  );

  // HANDSHAKE
  // The fetch after reset is repeated until one is accepted: right after the release the synchronizer shows fetch_ack
  // low even where the APB side still holds it high from before the reset, so the first candidate can be discarded.
  // A request raised for a commit is withdrawn when the pending flag falls without fetch_ack, which only presetn does.
  // The APB side would otherwise serve it after its reset with the reset bank, and a fetch that presetn interrupts is
  // not to be retried.
  fetch_state_t state;
  logic boot;
  logic for_commit;
  logic [1:0] withdraw_count;
  logic withdraw;
  logic ack_lost;
  logic [1:0] check_count;
  logic capture;
  logic accept;

  assign capture = (state == REQUEST) && ack_sync;
  assign withdraw = (state == REQUEST) && for_commit && !ack_sync && !pending_sync
                 && (withdraw_count == 2'(WITHDRAW_CYCLES - 1));
  assign accept = (state == CHECK) && (check_count == 2'(CHECK_CYCLES - 1)) && ack_sync && !ack_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      boot <= 1'b1;
      for_commit <= 1'b0;
      withdraw_count <= '0;
      fetch_req <= 1'b0;
      ack_lost <= 1'b0;
      check_count <= '0;
      fetch_done <= 1'b0;
      first_fetch_ended <= 1'b0;
    end else begin
      fetch_done <= accept;
      unique case (state)
        IDLE: begin
          if ((pending_sync || boot) && !ack_sync) begin
            fetch_req <= 1'b1;
            for_commit <= !boot;
            withdraw_count <= '0;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          ack_lost <= 1'b0;
          check_count <= '0;
          if (!ack_sync && !pending_sync) begin
            withdraw_count <= withdraw_count + 2'd1;
          end else begin
            withdraw_count <= '0;
          end
          if (ack_sync) begin
            state <= CHECK;
          end else if (withdraw) begin
            fetch_req <= 1'b0;
            state <= RELEASE;
          end
        end
        CHECK: begin
          check_count <= check_count + 2'd1;
          if (!ack_sync) begin
            ack_lost <= 1'b1;
          end
          if (accept) begin
            boot <= 1'b0;
          end
          if (check_count == 2'(CHECK_CYCLES - 1)) begin
            fetch_req <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            first_fetch_ended <= first_fetch_ended | !boot;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CANDIDATE AND FETCHED COPY
  // The gate of the fetched copy is open during reset, so its reset values are also loaded on clock edges.
  // The bank crosses here without synchronizers: it is frozen from before fetch_ack rises until after the core lowers
  // fetch_req, and a capture that a presetn may have spoiled is dropped by the check.
  logic candidate_clk;
  logic geometry_clk;
  geometry_t candidate;

  erg_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= committed;
  end

  erg_clock_gate u_geometry_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .test_enable(scan_en),
    .gated_clk(geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry <= GEOMETRY_RESET;
    end else begin
      geometry <= candidate;
    end
  end

endmodule
