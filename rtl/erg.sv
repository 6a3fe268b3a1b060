// Early-reflection engine: top level with the audio ports, APB, TAP and the four partitions.
module erg
  import erg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ain_valid,
  output logic        ain_ready,
  input  logic [23:0] ain_data,
  input  logic [2:0]  ain_index,
  output logic        fout_valid,
  input  logic        fout_ready,
  output logic [23:0] fout_data,
  output logic [3:0]  fout_index,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  erg_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  erg_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // APB REGISTERS AND FETCH
  logic fetch_req;
  logic fetch_ack;
  logic commit_pending;
  logic fetch_done;
  logic first_fetch_ended;
  logic pass_busy;
  geometry_t committed;
  geometry_t geometry;

  erg_apb u_apb (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pready(pready),
    .prdata(prdata),
    .pslverr(pslverr),
    .fetch_req(fetch_req),
    .fetch_ack(fetch_ack),
    .commit_pending(commit_pending),
    .committed(committed),
    .pass_busy(pass_busy)
  );

  erg_fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fetch_ack(fetch_ack),
    .commit_pending(commit_pending),
    .committed(committed),
    .fetch_req(fetch_req),
    .geometry(geometry),
    .fetch_done(fetch_done),
    .first_fetch_ended(first_fetch_ended)
  );

  // PARTITION OUTPUTS
  logic [PARTS-1:0] part_done;
  logic [PARTS-1:0] part_upd_ready;
  logic [PARTS-1:0][FEED_SUM_W-1:0] part_feed_sum;
  logic [PARTS-1:0][3:0] part_fail;
  logic [PARTS-1:0] done_q;
  logic [PARTS-1:0] upd_ready_q;
  logic [PARTS-1:0][FEED_SUM_W-1:0] feed_sum_q;
  logic [PARTS-1:0][3:0] fail_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_q <= '0;
      upd_ready_q <= '0;
      fail_q <= '0;
    end else begin
      done_q <= part_done;
      upd_ready_q <= part_upd_ready;
      fail_q <= part_fail;
    end
  end

  always_ff @(posedge clk) begin
    feed_sum_q <= part_feed_sum;
  end

  // MEMORY BIST
  logic run_level;
  logic bist_busy;
  logic bist_mode;
  logic [1:0] bist_op;
  logic [MEM_ADDR_W-1:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  logic bist_done;
  logic bist_pass;
  logic [PARTS*4-1:0] bist_fail;
  logic parts_idle;
  logic clearing;

  erg_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .run_level(run_level),
    .parts_idle(parts_idle),
    .clearing(clearing),
    .part_fail(fail_q),
    .busy(bist_busy),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail)
  );

  erg_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .run_level(run_level),
    .core_done(bist_done),
    .core_pass(bist_pass),
    .core_fail(bist_fail)
  );

  // AUDIO INPUT
  logic frame_staged;
  logic frame_start;
  logic take;
  logic [SOURCES-1:0][SAMPLE_W-1:0] sample;

  erg_ain u_ain (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ain_valid(ain_valid),
    .ain_ready(ain_ready),
    .ain_data(ain_data),
    .ain_index(ain_index),
    .hold(bist_busy),
    .take(take),
    .staged(frame_staged),
    .sample(sample)
  );

  // IMAGE-SOURCE UNIT AND UPDATE SENDERS
  logic batch_busy;
  logic isu_valid;
  logic isu_ready;
  logic [1:0] isu_part;
  logic isu_engine;
  logic [PAIR_W-1:0] isu_pair;
  logic [PATH_W-1:0] isu_path;
  logic [PARTS-1:0] send_valid;
  logic [PARTS-1:0] send_engine;
  logic [PARTS-1:0][PAIR_W-1:0] send_pair;
  logic [PARTS-1:0][PATH_W-1:0] send_path;

  erg_isu u_isu (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .geometry(geometry),
    .fetch_done(fetch_done),
    .clearing(clearing),
    .pause(bist_busy),
    .frame_start(frame_start),
    .pass_busy(pass_busy),
    .batch_busy(batch_busy),
    .upd_valid(isu_valid),
    .upd_ready(isu_ready),
    .upd_part(isu_part),
    .upd_engine(isu_engine),
    .upd_pair(isu_pair),
    .upd_path(isu_path)
  );

  // a sender takes an update only while its registered copy of the partition's upd_ready is high
  assign isu_ready = upd_ready_q[isu_part];

  for (genvar p = 0; p < PARTS; p++) begin : g_sender
    erg_upd_sender u_sender (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .load(isu_valid && (isu_part == 2'(p)) && upd_ready_q[p]),
      .engine(isu_engine),
      .pair(isu_pair),
      .path(isu_path),
      .upd_valid(send_valid[p]),
      .upd_engine(send_engine[p]),
      .upd_pair(send_pair[p]),
      .upd_path(send_path[p])
    );
  end

  // MIXER AND FRAME CONTROL
  logic [3:0] feed_sel;

  erg_mix u_mix (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_staged(frame_staged),
    .frame_start(frame_start),
    .take(take),
    .frame_done(done_q),
    .bist_busy(bist_busy),
    .clear_start(bist_clear && !bist_mode),
    .batch_busy(batch_busy),
    .updates_quiet(!(|send_valid)),
    .isu_held(isu_valid && !isu_ready),
    .first_fetch_ended(first_fetch_ended),
    .parts_idle(parts_idle),
    .clearing(clearing),
    .mix_shift(geometry.mix_shift),
    .feed_sel(feed_sel),
    .feed_sum(feed_sum_q),
    .fout_valid(fout_valid),
    .fout_ready(fout_ready),
    .fout_data(fout_data),
    .fout_index(fout_index)
  );

  // PARTITIONS
  // Scan chains are stitched after synthesis; here each partition's segments go straight to the ports.
  erg_part u_part_nw (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0]),
    .frame_start(frame_start),
    .frame_sample0(sample[0]),
    .frame_sample1(sample[1]),
    .frame_done(part_done[0]),
    .upd_valid(send_valid[0]),
    .upd_ready(part_upd_ready[0]),
    .upd_engine(send_engine[0]),
    .upd_pair(send_pair[0]),
    .upd_path(send_path[0]),
    .feed_sel(feed_sel),
    .feed_sum(part_feed_sum[0]),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(part_fail[0])
  );

  erg_part u_part_ne (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5]),
    .frame_start(frame_start),
    .frame_sample0(sample[2]),
    .frame_sample1(sample[3]),
    .frame_done(part_done[1]),
    .upd_valid(send_valid[1]),
    .upd_ready(part_upd_ready[1]),
    .upd_engine(send_engine[1]),
    .upd_pair(send_pair[1]),
    .upd_path(send_path[1]),
    .feed_sel(feed_sel),
    .feed_sum(part_feed_sum[1]),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(part_fail[1])
  );

  erg_part u_part_sw (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10]),
    .frame_start(frame_start),
    .frame_sample0(sample[4]),
    .frame_sample1(sample[5]),
    .frame_done(part_done[2]),
    .upd_valid(send_valid[2]),
    .upd_ready(part_upd_ready[2]),
    .upd_engine(send_engine[2]),
    .upd_pair(send_pair[2]),
    .upd_path(send_path[2]),
    .feed_sel(feed_sel),
    .feed_sum(part_feed_sum[2]),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(part_fail[2])
  );

  erg_part u_part_se (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15]),
    .frame_start(frame_start),
    .frame_sample0(sample[6]),
    .frame_sample1(sample[7]),
    .frame_done(part_done[3]),
    .upd_valid(send_valid[3]),
    .upd_ready(part_upd_ready[3]),
    .upd_engine(send_engine[3]),
    .upd_pair(send_pair[3]),
    .upd_path(send_path[3]),
    .feed_sel(feed_sel),
    .feed_sum(part_feed_sum[3]),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(part_fail[3])
  );

endmodule
