// Pass, batch and image sequencing of the image-source unit, with its update output register.
module erg_isu_seq
  import erg_pkg::*;
#(
  parameter int SCHEDULE = 37,  // cycles from an image's first step to its result
  parameter int SOURCE_W = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fetch_done,
  input  logic                clearing,
  input  logic                pause,
  input  logic                frame_start,
  output logic                pass_busy,
  output logic                batch_busy,
  output logic                pass_start,
  output logic [SCHEDULE-1:0] schedule,      // bit t: an image is in cycle t of its schedule
  output logic                run,
  output logic signed [3:0]   image_i,
  output logic signed [3:0]   image_j,
  output logic signed [3:0]   image_l,
  output logic [PAIR_W-1:0]   image_pair,
  output logic [SOURCE_W-1:0] image_source,
  input  logic [PAIR_W-1:0]   result_pair,
  input  logic [SOURCE_W-1:0] result_source,
  input  logic [PATH_W-1:0]   result_path,
  output logic                upd_valid,
  input  logic                upd_ready,
  output logic [1:0]          upd_part,
  output logic                upd_engine,
  output logic [PAIR_W-1:0]   upd_pair,
  output logic [PATH_W-1:0]   upd_path
);

  localparam int PASS_IMAGES = USED_PAIRS * SOURCES;
  localparam int COUNT_W = $clog2(PASS_IMAGES + 1);
  localparam int GAP_W = $clog2(PASS_GAP_FRAMES + 1);

  localparam logic [COUNT_W-1:0] LAST_COUNT = COUNT_W'(PASS_IMAGES);
  localparam logic [COUNT_W-1:0] BATCH_COUNT = COUNT_W'(BATCH_IMAGES);
  localparam logic [GAP_W-1:0] GAP_COUNT = GAP_W'(PASS_GAP_FRAMES);
  localparam logic [SOURCE_W-1:0] LAST_SOURCE = SOURCE_W'(SOURCES - 1);
  localparam logic signed [3:0] REACH = 4'sd5;  // largest |i| + |j| + |l|

  logic clearing_q;
  logic clearing_done;
  logic changed;       // a fetch or a clearing since the previous pass started
  logic waived;        // a clearing since the previous pass started
  logic [GAP_W-1:0] gap;
  logic start_allowed;
  logic batch_start;
  logic [COUNT_W-1:0] issued;
  logic [COUNT_W-1:0] allowed;
  logic [COUNT_W:0] allowed_sum;
  logic spaced;
  logic issue;
  logic advance;
  logic in_flight;
  logic pass_end;
  logic pass_idle;
  logic result_valid;
  logic out_full;
  logic [SOURCE_W-1:0] out_source;
  logic send;
  logic signed [3:0] span_j;
  logic signed [3:0] span_l;

  // PASS RULES
  assign clearing_done = clearing_q & ~clearing;
  assign start_allowed = (changed | clearing_done) & ((gap >= GAP_COUNT) | waived | clearing_done);
  assign pass_idle = ~pass_busy | pass_end;
  assign pass_start = frame_start & pass_idle & ~clearing & ~pause & start_allowed;
  assign batch_start = frame_start & ~pass_idle & ~clearing & ~pause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
      changed <= 1'b0;
      waived <= 1'b0;
      gap <= GAP_COUNT;
    end else begin
      clearing_q <= clearing;
      // a fetch taken with the start may not be in the copy, so it counts for the next pass
      if (pass_start) begin
        changed <= fetch_done;
        waived <= 1'b0;
        gap <= '0;
      end else begin
        changed <= changed | fetch_done | clearing_done;
        waived <= waived | clearing_done;
        if (frame_start && gap < GAP_COUNT) begin
          gap <= gap + 1'b1;
        end
      end
    end
  end

  // IMAGE ISSUE
  // Images enter at most once every IMAGE_CYCLES running cycles, so no unit sees two at once.
  assign spaced = ~|schedule[IMAGE_CYCLES-2:0];
  assign in_flight = |schedule;
  assign issue = pass_busy & (issued < allowed) & ~pause & ~clearing & run & spaced;
  assign advance = run & schedule[IMAGE_CYCLES-1];
  assign pass_end = pass_busy & (issued == LAST_COUNT) & ~in_flight & ~out_full;
  assign allowed_sum = {1'b0, allowed} + {1'b0, BATCH_COUNT};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      issued <= '0;
      allowed <= '0;
      schedule <= '0;
    end else if (clearing) begin
      pass_busy <= 1'b0;
      issued <= '0;
      allowed <= '0;
      schedule <= '0;
    end else begin
      if (pass_start) begin
        pass_busy <= 1'b1;
        issued <= '0;
        allowed <= BATCH_COUNT;
      end else begin
        if (pass_end) begin
          pass_busy <= 1'b0;
        end
        if (issue) begin
          issued <= issued + 1'b1;
        end
        if (batch_start) begin
          allowed <= (allowed_sum > {1'b0, LAST_COUNT}) ? LAST_COUNT : allowed_sum[COUNT_W-1:0];
        end
      end
      if (run) begin
        schedule <= {schedule[SCHEDULE-2:0], issue};
      end
    end
  end

  // ENUMERATION
  // The cursor holds the image being issued and moves on once that image no longer needs it.
  function automatic logic signed [3:0] magnitude(input logic signed [3:0] n);
    magnitude = (n < 0) ? -n : n;
  endfunction

  assign span_j = REACH - magnitude(image_i);
  assign span_l = span_j - magnitude(image_j);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_i <= -4'sd5;
      image_j <= '0;
      image_l <= '0;
      image_pair <= '0;
      image_source <= '0;
    end else if (pass_start) begin
      image_i <= -4'sd5;
      image_j <= '0;
      image_l <= '0;
      image_pair <= '0;
      image_source <= '0;
    end else if (advance) begin
      if (image_source != LAST_SOURCE) begin
        image_source <= image_source + 1'b1;
      end else begin
        image_source <= '0;
        image_pair <= image_pair + 1'b1;
        if (image_l < span_l) begin
          image_l <= image_l + 4'sd1;
        end else if (image_j < span_j) begin
          image_j <= image_j + 4'sd1;
          image_l <= magnitude(image_j + 4'sd1) - span_j;
        end else begin
          image_i <= image_i + 4'sd1;
          image_j <= magnitude(image_i + 4'sd1) - REACH;
          image_l <= '0;
        end
      end
    end
  end

  // UPDATE OUTPUT
  // The pipeline stops only when a result meets a full output register, so run depends on registers alone.
  assign run = ~(schedule[SCHEDULE-1] & out_full);
  assign result_valid = schedule[SCHEDULE-1] & run;
  assign send = upd_valid & upd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full <= 1'b0;
    end else if (clearing) begin
      out_full <= 1'b0;
    end else if (result_valid) begin
      out_full <= 1'b1;
    end else if (send) begin
      out_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      out_source <= result_source;
      upd_pair <= result_pair;
      upd_path <= result_path;
    end
  end

  assign upd_valid = out_full & ~pause & ~clearing;
  assign upd_part = 2'(out_source >> 1);
  assign upd_engine = out_source[0];
  assign batch_busy = (pass_busy & (issued < allowed)) | in_flight | out_full;

  // CHECKS
  // The assertions' disable condition is the reset, which lint reports as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  generate
    for (genvar t = 0; t + IMAGE_CYCLES <= SCHEDULE; t++) begin : g_spacing
      assert property (@(posedge clk) disable iff (!rst_n) $onehot0(schedule[t+IMAGE_CYCLES-1:t]));
    end
  endgenerate

  assert property (@(posedge clk) disable iff (!rst_n) issued <= allowed);
  assert property (@(posedge clk) disable iff (!rst_n) allowed <= LAST_COUNT);
  /* verilator lint_on SYNCASYNCNET */

endmodule
