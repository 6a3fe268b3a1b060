// Memory BIST controller: March C- on the partitions' BIST ports and the result for the TAP.
module erg_mbist
  import erg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       run_level,    // from the TAP clock domain
  input  logic                       parts_idle,
  input  logic                       clearing,
  input  logic [PARTS-1:0][3:0]      part_fail,    // registered partition outputs
  output logic                       busy,         // a run is pending or active
  output logic                       bist_mode,
  output logic [1:0]                 bist_op,
  output logic [MEM_ADDR_W-1:0]      bist_addr,
  output logic                       bist_data,
  output logic                       bist_clear,
  output logic                       done,
  output logic                       pass,
  output logic [PARTS*4-1:0]         fail
);

  // bist_op stays 0 for this many cycles on either side of a bist_mode change
  localparam int QUIET_CYCLES = 4;
  // a failing read shows at the top within eight cycles; the margin covers the output register
  localparam int DRAIN_CYCLES = 12;
  localparam logic [MEM_ADDR_W-1:0] LAST_ADDR = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    ENTER,
    CLEAR_FAIL,
    MARCH,
    DRAIN,
    FINISHED,
    LEAVE,
    SETTLE,
    CLEAR_MEMORY
  } bist_state_t;

  // RUN LEVEL
  logic run_sync;

  erg_sync u_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(run_level),
    .q(run_sync)
  );

  // MARCH C- SEQUENCE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The second operation of a two-operation
  // element writes the complement of the value the first one reads.
  logic [2:0] element;
  logic [MEM_ADDR_W-1:0] address;
  logic second;
  logic single_op;
  logic descending;
  logic op_write;
  logic op_data;
  logic address_last;
  logic element_last;
  logic march_last;

  assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second;
  assign op_data = second ? !(element == 3'd2 || element == 3'd4) : (element == 3'd2 || element == 3'd4);
  assign address_last = descending ? (address == '0) : (address == LAST_ADDR);
  assign element_last = address_last && (single_op || second);
  assign march_last = element_last && (element == LAST_ELEMENT);

  // CONTROL
  bist_state_t state;
  logic [3:0] count;
  logic march_started;
  logic stop;

  assign stop = !run_sync && (state inside {ENTER, CLEAR_FAIL, MARCH, DRAIN, FINISHED});
  assign busy = run_sync || (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      march_started <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      bist_mode <= 1'b0;
      bist_op <= BIST_NONE;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else begin
      bist_clear <= 1'b0;
      bist_op <= BIST_NONE;
      count <= count + 4'd1;

      // the level falling stops the run wherever it is
      if (stop) begin
        done <= 1'b0;
        count <= '0;
        state <= LEAVE;
      end else begin
        unique case (state)
          IDLE: begin
            if (run_sync && parts_idle && !clearing) begin
              bist_mode <= 1'b1;
              count <= '0;
              state <= ENTER;
            end
          end

          ENTER: begin
            pass <= 1'b0;
            fail <= '0;
            if (count == 4'(QUIET_CYCLES - 1)) begin
              bist_clear <= 1'b1;
              state <= CLEAR_FAIL;
            end
          end

          CLEAR_FAIL: begin
            element <= '0;
            address <= '0;
            second <= 1'b0;
            state <= MARCH;
          end

          MARCH: begin
            march_started <= 1'b1;
            bist_op <= op_write ? BIST_WRITE : BIST_READ;
            bist_addr <= address;
            bist_data <= op_data;
            if (single_op || second) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end
            second <= !single_op && !second;
            if (element_last) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
            end
            if (march_last) begin
              count <= '0;
              state <= DRAIN;
            end
          end

          DRAIN: begin
            if (count == 4'(DRAIN_CYCLES - 1)) begin
              fail <= part_fail;
              pass <= !(|part_fail);
              done <= 1'b1;
              state <= FINISHED;
            end
          end

          FINISHED: begin
          end

          LEAVE: begin
            if (count == 4'(QUIET_CYCLES - 1)) begin
              bist_mode <= 1'b0;
              count <= '0;
              state <= SETTLE;
            end
          end

          SETTLE: begin
            if (count == 4'(QUIET_CYCLES - 1)) begin
              if (march_started) begin
                bist_clear <= 1'b1;
                march_started <= 1'b0;
                state <= CLEAR_MEMORY;
              end else begin
                state <= IDLE;
              end
            end
          end

          CLEAR_MEMORY: begin
            state <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) $changed(bist_mode) |-> bist_op == BIST_NONE);
  assert property (@(posedge clk) disable iff (!rst_n) bist_op != BIST_NONE |-> bist_mode);
  /* verilator lint_on SYNCASYNCNET */

endmodule
