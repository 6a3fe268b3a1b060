// Audio input: two frame buffers of stored samples, filled by source index.
module erg_ain
  import erg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               ain_valid,
  output logic                               ain_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [IN_SAMPLE_W-1:0]             ain_data,  // bits 6:0 never reach the stored sample
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                         ain_index,
  input  logic                               hold,      // BIST pending or active
  input  logic                               take,      // frame_start is issued at this edge
  output logic                               staged,    // a complete frame waits
  output logic [SOURCES-1:0][SAMPLE_W-1:0]   sample     // the frame taken with the last frame_start
);

  localparam logic [2:0] LAST_INDEX = 3'(SOURCES - 1);

  // INPUT REGISTER
  logic accept;
  logic in_valid;
  logic [2:0] in_index;
  logic [IN_SAMPLE_W-1:7] in_data;
  logic in_buffer;
  logic fill_select;

  assign accept = ain_valid && ain_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= ain_index;
    in_data <= ain_data[IN_SAMPLE_W-1:7];
    in_buffer <= fill_select;
  end

  // ROUNDING
  // (x + 128) >>> 8 equals (x >>> 8) plus bit 7 of x
  logic signed [IN_SAMPLE_W-8:0] shifted;
  logic [SAMPLE_W-1:0] rounded;

  assign shifted = $signed({in_data[IN_SAMPLE_W-1], in_data[IN_SAMPLE_W-1:8]}) + $signed({16'd0, in_data[7]});

  always_comb begin
    if (shifted[IN_SAMPLE_W-8] != shifted[IN_SAMPLE_W-9]) begin
      rounded = shifted[IN_SAMPLE_W-8] ? 16'h8000 : 16'h7fff;
    end else begin
      rounded = shifted[SAMPLE_W-1:0];
    end
  end

  // BUFFER STATE
  // Frames close in buffer order and are taken in the same order, so one pointer each suffices.
  logic take_select;
  logic [1:0] buffer_staged;
  logic [1:0] clear;
  logic [1:0] staged_next;
  logic close_in;
  logic close_write;
  logic fill_select_next;

  assign close_in = accept && (ain_index == LAST_INDEX);
  assign close_write = in_valid && (in_index == LAST_INDEX);
  assign fill_select_next = fill_select ^ close_in;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      clear[b] = take && (take_select == 1'(b));
      staged_next[b] = (buffer_staged[b] || (close_write && (in_buffer == 1'(b)))) && !clear[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      take_select <= 1'b0;
      buffer_staged <= '0;
      ain_ready <= 1'b0;
    end else begin
      fill_select <= fill_select_next;
      take_select <= take_select ^ take;
      buffer_staged <= staged_next;
      ain_ready <= !staged_next[fill_select_next] && !hold;
    end
  end

  assign staged = buffer_staged[take_select];

  // FRAME BUFFERS
  // Entries reset to zero and are cleared when their frame is taken, so a missing index gives 0. The gates are open
  // during reset, so the reset is also applied on clock edges.
  logic [SAMPLE_W-1:0] entry [2][SOURCES];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar i = 0; i < SOURCES; i++) begin : g_entry
      logic write;
      logic gated_clk;
      logic [SAMPLE_W-1:0] value;

      assign write = in_valid && (in_buffer == 1'(b)) && (in_index == 3'(i));

      erg_clock_gate u_gate (
        .clk(clk),
        .enable(write || clear[b] || !rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear[b]) begin
          value <= '0;
        end else begin
          value <= rounded;
        end
      end

      assign entry[b][i] = value;
    end
  end

  // SAMPLES TO THE PARTITIONS
  logic sample_clk;

  erg_clock_gate u_sample_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      sample[i] <= entry[take_select][i];
    end
  end

endmodule
