// Shared sizes, formats and constants of the early-reflection engine.
package erg_pkg;

  // SIZING
  localparam int ENGINES_PER_PART = 2;
  localparam int PARTS = 4;
  localparam int SOURCES = 8;
  localparam int FEEDS = 16;

  // MEMORIES
  localparam int MEM_ADDR_W = 9;
  localparam int MEM_DATA_W = 64;
  localparam int PAIRS = 256;
  localparam int USED_PAIRS = 231;

  // SAMPLE AND PATH FORMATS
  localparam int IN_SAMPLE_W = 24;
  localparam int SAMPLE_W = 16;
  localparam int DELAY_W = 18;
  localparam int GAIN_W = 10;
  localparam int POLE_W = 7;
  localparam int PAN_W = 8;
  localparam int FADE_W = 5;
  localparam int STATE_W = 16;
  localparam int PATH_W = DELAY_W + GAIN_W + POLE_W + PAN_W;  // 43
  localparam int PAIR_W = 8;
  localparam int FEED_SUM_W = 32;
  localparam int COORD_W = 16;

  // path word fields
  localparam int DELAY_LSB = 46;
  localparam int GAIN_LSB = 36;
  localparam int POLE_LSB = 29;
  localparam int PAN_LSB = 21;
  localparam int FADE_LSB = 16;
  localparam int STATE_LSB = 0;

  localparam logic [DELAY_W-1:0] SILENT_DELAY = 18'd128;
  localparam logic [PATH_W-1:0] SILENT_PATH = {SILENT_DELAY, 25'd0};
  localparam logic [MEM_DATA_W-1:0] CLEARED_SLOT = 64'h0020_0000_000F_0000;
  localparam logic [DELAY_W-1:0] MAX_DELAY = 18'd261759;

  // UPDATE QUEUES
  localparam int QUEUE_DEPTH = 12;
  localparam int QUEUE_READY_FREE = 2;

  // FRAME AND PASS RULES
  localparam int FRAME_CYCLES_MIN = 1302;
  localparam int FADE_FRAMES = 16;
  localparam int PASS_GAP_FRAMES = 18;
  localparam int IMAGE_CYCLES = 16;
  localparam int BATCH_IMAGES = 78;
  localparam int PASS_BATCHES = 24;

  // BIST operations
  localparam logic [1:0] BIST_NONE = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ = 2'd2;

  // TAP
  localparam int IR_W = 4;
  localparam logic [IR_W-1:0] IR_IDCODE = 4'b0001;
  localparam logic [IR_W-1:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [IR_W-1:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [IR_W-1:0] IR_BYPASS = 4'b1111;
  localparam logic [IR_W-1:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IDCODE_VERSION = 4'h1;
  localparam logic [15:0] IDCODE_PART = 16'h0E46;
  localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;  // set by chip integration
  localparam int STATUS_W = 18;

  // APB
  localparam logic [31:0] BLOCK_ID = 32'h4552_4701;
  localparam logic [3:0] MIX_SHIFT_RESET = 4'd4;

  // GEOMETRY BANK
  // one flat vector, so the commit, the fetch and the pass copy are plain register copies
  localparam int WALLS = 6;
  localparam int BETA_W = 8;
  localparam int DAMP_W = 7;
  localparam int GEOM_COORDS = 6 + 3 * SOURCES;  // room, listener, sources
  localparam int GEOM_W = GEOM_COORDS * COORD_W + WALLS * (BETA_W + DAMP_W) + 4;

  typedef struct packed {
    logic [3:0] mix_shift;
    logic [WALLS-1:0][DAMP_W-1:0] damp;
    logic [WALLS-1:0][BETA_W-1:0] beta;
    logic [SOURCES-1:0][2:0][COORD_W-1:0] source;  // [s][axis], axis 0 = x
    logic [2:0][COORD_W-1:0] listener;
    logic [2:0][COORD_W-1:0] room;
  } geometry_t;

  // CORDIC angles, 1/65536 of a turn
  localparam int ATAN_STEPS = 14;

endpackage
