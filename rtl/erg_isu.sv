// Image-source unit: turns the pass copy of the geometry into one path update per image and source.
module erg_isu
  import erg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  geometry_t         geometry,       // mix_shift is the mixer's
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              fetch_done,
  input  logic              clearing,
  input  logic              pause,
  input  logic              frame_start,
  output logic              pass_busy,
  output logic              batch_busy,
  output logic              upd_valid,
  input  logic              upd_ready,
  output logic [1:0]        upd_part,
  output logic              upd_engine,
  output logic [PAIR_W-1:0] upd_pair,
  output logic [PATH_W-1:0] upd_path
);

  localparam int SOURCE_W = $clog2(SOURCES);
  localparam int OFFSET_W = 20;
  localparam int CLOSE_W = 16;                   // offsets that can give a path
  localparam int SUM_W = 2 * CLOSE_W + 2;
  localparam int ROOT_W = 18;
  localparam int PRODUCT_W = GAIN_W + 8;
  localparam int LEVEL_W = 9;                    // reflection product, 256 = 1.0
  localparam int POLE_SUM_W = 10;

  // Paths exist only for 16 * S from 128**2 up to below 261760**2.
  localparam logic [SUM_W-1:0] NEAR_SUM = SUM_W'(1024);
  localparam logic [SUM_W-1:0] FAR_SUM = SUM_W'(64'd4282393600);

  // SCHEDULE
  // Cycle of each step after the image is issued; every unit is busy for at most IMAGE_CYCLES cycles.
  localparam int T_AXIS_X = 0;
  localparam int T_AXIS_Y = 4;
  localparam int T_AXIS_Z = 8;
  localparam int T_WALLS = 0;
  localparam int WALL_STEPS = 5;
  localparam int T_SQUARE = 2;
  localparam int SQUARE_STEPS = 12;
  localparam int T_ATAN = 6;
  localparam int T_PAN = T_ATAN + ATAN_STEPS + 1;
  localparam int T_ROOT = T_SQUARE + SQUARE_STEPS + 1;
  localparam int ROOT_STEPS = ROOT_W / 2;
  localparam int T_RECIP = T_ROOT + ROOT_STEPS + 1;
  localparam int RECIP_STEPS = 9;
  localparam int T_RESULT = T_RECIP + RECIP_STEPS + 2;
  localparam int SCHEDULE = T_RESULT + 1;

  logic pass_start;
  logic run;
  logic [SCHEDULE-1:0] schedule;
  logic signed [3:0] image_i;
  logic signed [3:0] image_j;
  logic signed [3:0] image_l;
  logic [PAIR_W-1:0] image_pair;
  logic [SOURCE_W-1:0] image_source;
  logic [PATH_W-1:0] result_path;
  logic [PAIR_W-1:0] carry_pair;
  logic [SOURCE_W-1:0] carry_source;

  // SEQUENCER
  erg_isu_seq #(
    .SCHEDULE(SCHEDULE),
    .SOURCE_W(SOURCE_W)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_done(fetch_done),
    .clearing(clearing),
    .pause(pause),
    .frame_start(frame_start),
    .pass_busy(pass_busy),
    .batch_busy(batch_busy),
    .pass_start(pass_start),
    .schedule(schedule),
    .run(run),
    .image_i(image_i),
    .image_j(image_j),
    .image_l(image_l),
    .image_pair(image_pair),
    .image_source(image_source),
    .result_pair(carry_pair),
    .result_source(carry_source),
    .result_path(result_path),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_part(upd_part),
    .upd_engine(upd_engine),
    .upd_pair(upd_pair),
    .upd_path(upd_path)
  );

  // PASS COPY
  logic copy_clk;
  logic [2:0][COORD_W-1:0] room;
  logic [2:0][COORD_W-1:0] listener;
  logic [SOURCES-1:0][2:0][COORD_W-1:0] source;
  logic [WALLS-1:0][BETA_W-1:0] beta;
  logic [WALLS-1:0][DAMP_W-1:0] damp;

  erg_clock_gate u_copy_gate (
    .clk(clk),
    .enable(pass_start),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    room <= geometry.room;
    listener <= geometry.listener;
    source <= geometry.source;
    beta <= geometry.beta;
    damp <= geometry.damp;
  end

  // OFFSETS
  // One axis every four cycles. Its coordinates are selected and held first, which keeps the wide select out of the
  // adders, and the next cycle forms the offset and its negation side by side, so the magnitude is ready with it.
  logic [1:0] axis;
  logic signed [3:0] index;
  logic [COORD_W-1:0] room_size;
  logic [COORD_W-1:0] listener_place;
  logic [COORD_W-1:0] source_place;
  logic signed [2:0] half;
  logic signed [2:0] half_held;
  logic odd_held;
  logic [COORD_W-1:0] room_held;
  logic [COORD_W-1:0] listener_held;
  logic [COORD_W-1:0] source_held;
  logic [OFFSET_W-1:0] room_twice;
  logic [OFFSET_W-1:0] room_term;
  logic [OFFSET_W-1:0] source_term;
  logic [OFFSET_W-1:0] offset_next;
  logic [OFFSET_W-1:0] offset_negated;
  logic [OFFSET_W-1:0] magnitude;
  logic [CLOSE_W-1:0] distance;
  logic far_axis;
  logic signed [CLOSE_W:0] offset_x;   // dx and dy for the azimuth, exact whenever the image can sound
  logic signed [CLOSE_W:0] offset_y;

  assign axis = {schedule[T_AXIS_Z], schedule[T_AXIS_Y]};

  always_comb begin
    case (axis)
      2'd1: begin
        index = image_j;
        room_size = room[1];
        listener_place = listener[1];
        source_place = source[image_source][1];
      end
      2'd2: begin
        index = image_l;
        room_size = room[2];
        listener_place = listener[2];
        source_place = source[image_source][2];
      end
      default: begin
        index = image_i;
        room_size = room[0];
        listener_place = listener[0];
        source_place = source[image_source][0];
      end
    endcase
  end

  // Image n lies at n * L + c for even n and at (n + 1) * L - c for odd n, so L counts 2 * half times.
  always_comb begin
    case (index)
      -4'sd5, -4'sd4: half = -3'sd2;
      -4'sd3, -4'sd2: half = -3'sd1;
      4'sd1, 4'sd2: half = 3'sd1;
      4'sd3, 4'sd4: half = 3'sd2;
      4'sd5: half = 3'sd3;
      default: half = 3'sd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (run && (schedule[T_AXIS_X] || schedule[T_AXIS_Y] || schedule[T_AXIS_Z])) begin
      half_held <= half;
      odd_held <= index[0];
      room_held <= room_size;
      listener_held <= listener_place;
      source_held <= source_place;
    end
  end

  assign room_twice = {3'b000, room_held, 1'b0};

  always_comb begin
    case (half_held)
      -3'sd2: room_term = -(room_twice << 1);
      -3'sd1: room_term = -room_twice;
      3'sd1: room_term = room_twice;
      3'sd2: room_term = room_twice << 1;
      3'sd3: room_term = (room_twice << 1) + room_twice;
      default: room_term = '0;
    endcase
  end

  assign source_term = odd_held ? -{4'h0, source_held} : {4'h0, source_held};
  assign offset_next = room_term + source_term - {4'h0, listener_held};
  assign offset_negated = {4'h0, listener_held} - room_term - source_term;
  assign magnitude = offset_next[OFFSET_W-1] ? offset_negated : offset_next;

  always_ff @(posedge clk) begin
    if (run && (schedule[T_AXIS_X+1] || schedule[T_AXIS_Y+1] || schedule[T_AXIS_Z+1])) begin
      distance <= magnitude[CLOSE_W-1:0];
      far_axis <= |magnitude[OFFSET_W-1:CLOSE_W];
    end
    if (run && schedule[T_AXIS_X+1]) begin
      offset_x <= offset_next[CLOSE_W:0];
    end
    if (run && schedule[T_AXIS_Y+1]) begin
      offset_y <= offset_next[CLOSE_W:0];
    end
  end

  // SQUARES
  // Each square is built from its lowest digit up, shifting right, and then added to S.
  logic square_step;
  logic square_first;
  logic [1:0] digit_index;
  logic [CLOSE_W+3:0] partial;
  logic [2*CLOSE_W-1:0] square;
  logic [SUM_W-1:0] sum;
  logic far;

  always_comb begin
    square_step = 1'b0;
    square_first = 1'b0;
    digit_index = '0;
    for (int t = 0; t < SQUARE_STEPS; t++) begin
      if (schedule[T_SQUARE+t]) begin
        square_step = 1'b1;
        square_first = (t % 4 == 0);
        digit_index = 2'(t);
      end
    end
  end

  assign partial = distance * distance[4*digit_index+:4];

  always_ff @(posedge clk) begin
    if (run && square_step) begin
      square <= (square_first ? '0 : square >> 4) + {partial, 12'd0};
    end
    if (run && (schedule[T_SQUARE+4] || schedule[T_SQUARE+8] || schedule[T_SQUARE+12])) begin
      sum <= (schedule[T_SQUARE+4] ? '0 : sum) + SUM_W'(square);
    end
    if (run && schedule[T_AXIS_X+2]) begin
      far <= far_axis;
    end else if (run && (schedule[T_AXIS_Y+2] || schedule[T_AXIS_Z+2])) begin
      far <= far | far_axis;
    end
  end

  // WALLS
  // Reflections are applied in wall order, one a cycle, each rounding the level down.
  logic [WALLS-1:0][1:0] bounces;
  logic [WALLS-1:0][1:0] remaining;
  logic [LEVEL_W-1:0] level;
  logic [POLE_SUM_W-1:0] pole_sum;
  logic [WALLS-1:0] hit;
  logic [BETA_W-1:0] hit_beta;
  logic [DAMP_W-1:0] hit_damp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVEL_W+BETA_W-1:0] level_product;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] wall_counts(input logic signed [3:0] n);
    logic [3:0] size;
    size = (n < 0) ? 4'(-n) : 4'(n);
    // {high wall, low wall}
    if (n < 0) begin
      wall_counts = {size[2:1], 2'((size + 1'b1) >> 1)};
    end else begin
      wall_counts = {2'((size + 1'b1) >> 1), size[2:1]};
    end
  endfunction

  assign bounces = {wall_counts(image_l), wall_counts(image_j), wall_counts(image_i)};

  always_comb begin
    hit = '0;
    hit_beta = '0;
    hit_damp = '0;
    for (int w = WALLS - 1; w >= 0; w--) begin
      if (remaining[w] != 2'd0) begin
        hit = WALLS'(1) << w;
        hit_beta = beta[w];
        hit_damp = damp[w];
      end
    end
  end

  assign level_product = level * hit_beta;

  always_ff @(posedge clk) begin
    if (run && schedule[T_WALLS]) begin
      remaining <= bounces;
      level <= LEVEL_W'(256);
      pole_sum <= '0;
    end else if (run && |schedule[T_WALLS+WALL_STEPS:T_WALLS+1] && |hit) begin
      for (int w = 0; w < WALLS; w++) begin
        if (hit[w]) begin
          remaining[w] <= remaining[w] - 1'b1;
        end
      end
      level <= level_product[LEVEL_W+BETA_W-1:BETA_W];
      pole_sum <= pole_sum + POLE_SUM_W'(hit_damp);
    end
  end

  // AZIMUTH
  logic [PAN_W-1:0] pan_next;
  logic [PAN_W-1:0] pan;

  erg_atan #(
    .IN_W(CLOSE_W + 1)
  ) u_atan (
    .clk(clk),
    .load(run & schedule[T_ATAN]),
    .step(run & |schedule[T_ATAN+ATAN_STEPS:T_ATAN+1]),
    .dx(offset_x),
    .dy(offset_y),
    .pan(pan_next)
  );

  always_ff @(posedge clk) begin
    if (run && schedule[T_PAN]) begin
      pan <= pan_next;
    end
  end

  // DELAY
  // A path needs S below 65440**2, so the root is taken of 16 times its low 32 bits; a larger S is silent.
  logic [ROOT_W-1:0] root;
  logic [PAIR_W-1:0] root_pair;
  logic [SOURCE_W-1:0] root_source;
  logic [LEVEL_W-1:0] root_level;
  logic [POLE_W-1:0] root_pole;
  logic root_silent;

  erg_isqrt #(
    .WIDTH(2 * ROOT_W)
  ) u_isqrt (
    .clk(clk),
    .load(run & schedule[T_ROOT]),
    .step(run & |schedule[T_ROOT+ROOT_STEPS:T_ROOT+1]),
    .radicand({sum[2*ROOT_W-5:0], 4'd0}),
    .root(root)
  );

  always_ff @(posedge clk) begin
    if (run && schedule[T_ROOT]) begin
      root_pair <= image_pair;
      root_source <= image_source;
      root_level <= level;
      root_pole <= (pole_sum > POLE_SUM_W'(127)) ? 7'd127 : pole_sum[POLE_W-1:0];
      root_silent <= far | (sum < NEAR_SUM) | (sum >= FAR_SUM);
    end
  end

  // GAIN
  // The level times the reciprocal is summed as the quotient digits arrive, one step behind.
  logic [1:0] quotient_digit;
  logic [PRODUCT_W-1:0] product;
  logic [PRODUCT_W+2:0] product_next;
  logic product_high;
  logic [GAIN_W-1:0] gain;
  logic [LEVEL_W-1:0] carry_level;
  logic [POLE_W-1:0] carry_pole;
  logic carry_silent;
  logic [DELAY_W-1:0] delay;

  erg_recip #(
    .DIVISOR_W(ROOT_W)
  ) u_recip (
    .clk(clk),
    .load(run & schedule[T_RECIP]),
    .step(run & |schedule[T_RECIP+RECIP_STEPS:T_RECIP+1]),
    .divisor(delay),
    .digit(quotient_digit)
  );

  always_ff @(posedge clk) begin
    if (run && schedule[T_RECIP]) begin
      carry_pair <= root_pair;
      carry_source <= root_source;
      carry_level <= root_level;
      carry_pole <= root_pole;
      carry_silent <= root_silent;
      delay <= root;
    end
    if (run && |schedule[T_RECIP+RECIP_STEPS+1:T_RECIP+2]) begin
      product <= product_next[PRODUCT_W-1:0];
      product_high <= (product_high & ~schedule[T_RECIP+2]) | (|product_next[PRODUCT_W+2:PRODUCT_W]);
    end
  end

  // Once the product reaches 1024 * 256 the gain saturates, so only its low bits are kept.
  assign product_next = (schedule[T_RECIP+2] ? '0 : {1'b0, product, 2'b00}) + (PRODUCT_W+3)'(quotient_digit * carry_level);
  assign gain = product_high ? '1 : product[PRODUCT_W-1:8];
  assign result_path = carry_silent ? SILENT_PATH : {delay, gain, carry_pole, pan};

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    run && schedule[T_ROOT] && !(far | (sum < NEAR_SUM) | (sum >= FAR_SUM)) |-> sum[SUM_W-1:2*ROOT_W-4] == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    run && schedule[T_RECIP] && !root_silent |-> root >= ROOT_W'(128) && root <= MAX_DELAY);
  /* verilator lint_on SYNCASYNCNET */

endmodule
