// Frame control and the mixer that sums the partitions' hold banks into the output feeds.
module erg_mix
  import erg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  // frame control
  input  logic                                 frame_staged,
  output logic                                 frame_start,
  output logic                                 take,             // the staged frame goes with this frame_start
  input  logic [PARTS-1:0]                     frame_done,       // registered partition outputs
  input  logic                                 bist_busy,        // BIST pending or active
  input  logic                                 clear_start,      // a post-BIST clearing is issued
  input  logic                                 batch_busy,
  input  logic                                 updates_quiet,    // no update senders busy
  input  logic                                 isu_held,         // the image-source unit waits for upd_ready
  input  logic                                 first_fetch_ended,
  output logic                                 parts_idle,
  output logic                                 clearing,
  // mixer
  input  logic [3:0]                           mix_shift,
  output logic [3:0]                           feed_sel,
  input  logic [PARTS-1:0][FEED_SUM_W-1:0]     feed_sum,         // registered partition outputs
  output logic                                 fout_valid,
  input  logic                                 fout_ready,
  output logic [IN_SAMPLE_W-1:0]               fout_data,
  output logic [3:0]                           fout_index
);

  // the partitions' registered frame_done is not trusted until their own reset synchronizers have released
  localparam int SETTLE_CYCLES = 8;

  // the feed read pipeline: feed_sel register to the registered feed_sum, then pair sums, total and scaling
  localparam int READ_LATENCY = 3;
  localparam int PIPE_DEPTH = READ_LATENCY + 3;

  // DONE TRACKING
  // A partition counts as idle only once its frame_done has been seen low since the last frame_start or clearing.
  logic [2:0] settle_count;
  logic settled;
  logic [PARTS-1:0] done_seen_low;
  logic go;

  assign settled = (settle_count == 3'(SETTLE_CYCLES - 1));
  assign parts_idle = &(done_seen_low & frame_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      done_seen_low <= '0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      if (go || clear_start) begin
        done_seen_low <= '0;
      end else if (settled) begin
        done_seen_low <= done_seen_low | ~frame_done;
      end
    end
  end

  // CLEARING LEVEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (clear_start) begin
      clearing <= 1'b1;
    end else if (parts_idle) begin
      clearing <= 1'b0;
    end
  end

  // FRAME START
  // The last update of a batch must have left the senders at least two cycles before frame_start, so that it is in
  // its queue when the update window looks.
  logic quiet;
  logic [1:0] quiet_history;
  logic updates_sent;
  logic frame_running;
  logic sums_pending;
  logic sums_taken;

  assign quiet = !batch_busy && updates_quiet;
  assign updates_sent = (quiet && (&quiet_history)) || isu_held;

  assign go = frame_staged
           && parts_idle
           && !frame_running
           && !sums_pending
           && !bist_busy
           && updates_sent
           && first_fetch_ended
           && !clearing
           && !clear_start
           && !frame_start;

  assign take = go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_history <= '0;
      frame_start <= 1'b0;
      frame_running <= 1'b0;
      sums_pending <= 1'b0;
    end else begin
      quiet_history <= {quiet_history[0], quiet};
      frame_start <= go;
      if (go) begin
        frame_running <= 1'b1;
      end else if (frame_running && parts_idle) begin
        frame_running <= 1'b0;
      end
      if (frame_running && parts_idle) begin
        sums_pending <= 1'b1;
      end else if (sums_taken) begin
        sums_pending <= 1'b0;
      end
    end
  end

  // HOLD BANK READ
  logic reading;
  logic issuing;
  logic bank_full;
  logic start_read;
  logic [PIPE_DEPTH-1:0] pipe_valid;
  logic [3:0] write_index;
  logic bank_write;

  assign start_read = sums_pending && !reading && !bank_full;
  assign bank_write = pipe_valid[PIPE_DEPTH-1];
  assign sums_taken = bank_write && (write_index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      issuing <= 1'b0;
      feed_sel <= '0;
      pipe_valid <= '0;
      write_index <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_DEPTH-2:0], issuing};
      if (start_read) begin
        reading <= 1'b1;
        issuing <= 1'b1;
        feed_sel <= '0;
      end else begin
        if (issuing) begin
          feed_sel <= feed_sel + 4'd1;
          if (feed_sel == 4'd15) begin
            issuing <= 1'b0;
          end
        end
        if (sums_taken) begin
          reading <= 1'b0;
        end
      end
      if (bank_write) begin
        write_index <= write_index + 4'd1;
      end
    end
  end

  // SUM AND SCALE
  logic [3:0] shift;
  logic signed [FEED_SUM_W:0] pair_sum [2];
  logic signed [FEED_SUM_W+1:0] total;
  logic signed [FEED_SUM_W+7:0] scaled;
  logic [IN_SAMPLE_W-1:0] saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= MIX_SHIFT_RESET;
    end else begin
      shift <= mix_shift;
    end
  end

  always_ff @(posedge clk) begin
    pair_sum[0] <= $signed(feed_sum[0]) + $signed(feed_sum[1]);
    pair_sum[1] <= $signed(feed_sum[2]) + $signed(feed_sum[3]);
    total <= pair_sum[0] + pair_sum[1];
    scaled <= $signed({total, 6'b0}) >>> shift;
  end

  always_comb begin
    if (scaled > $signed(40'sh7f_ffff)) begin
      saturated = 24'h7f_ffff;
    end else if (scaled < $signed(-40'sh80_0000)) begin
      saturated = 24'h80_0000;
    end else begin
      saturated = scaled[IN_SAMPLE_W-1:0];
    end
  end

  // OUTPUT BANK
  logic [IN_SAMPLE_W-1:0] bank [FEEDS];

  for (genvar f = 0; f < FEEDS; f++) begin : g_bank
    logic gated_clk;
    logic [IN_SAMPLE_W-1:0] value;

    erg_clock_gate u_gate (
      .clk(clk),
      .enable(bank_write && (write_index == 4'(f))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= saturated;
    end

    assign bank[f] = value;
  end

  // OUTPUT STREAM
  // A feed stays on fout until it is accepted; the bank counts as empty once its last feed has moved to fout.
  logic [3:0] out_index;
  logic out_load;

  assign out_load = bank_full && (!fout_valid || fout_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 1'b0;
      out_index <= '0;
      fout_valid <= 1'b0;
      fout_index <= '0;
    end else begin
      if (sums_taken) begin
        bank_full <= 1'b1;
        out_index <= '0;
      end else if (out_load) begin
        out_index <= out_index + 4'd1;
        if (out_index == 4'd15) begin
          bank_full <= 1'b0;
        end
      end
      if (out_load) begin
        fout_valid <= 1'b1;
        fout_index <= out_index;
      end else if (fout_ready) begin
        fout_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      fout_data <= bank[out_index];
    end
  end

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) fout_valid && !fout_ready |=> fout_valid && $stable(fout_data)
                   && $stable(fout_index));
  assert property (@(posedge clk) disable iff (!rst_n) sums_taken |-> !bank_full);
  /* verilator lint_on SYNCASYNCNET */

endmodule
