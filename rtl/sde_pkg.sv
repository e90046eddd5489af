package sde_pkg;

  // sizes
  localparam int SEGMENTS = 64;
  localparam int SEG_BITS = 6;
  localparam int DEPTH = 128;
  localparam int PTR_BITS = 8;
  localparam int QUEUE = 64;
  localparam int HISTORY = 128;
  localparam int TIME_BITS = 48;
  localparam int BEAT_BITS = 44;
  localparam int AGE_BITS = 14;
  localparam int PERIOD_BITS = 11;
  localparam int PHASE_BITS = 10;
  localparam int SYMBOL_BITS = 9;

  // bit period limits, in 1/16 sample
  localparam int PERIOD_MIN = 40;
  localparam int PERIOD_MAX = 1024;

  // carry-state record
  localparam int CARRY_BITS = 256;
  localparam int H2_LO = 0;
  localparam int H2_W = 1;
  localparam int R3_LO = 1;
  localparam int R3_W = 54;
  localparam int A5_LO = 55;
  localparam int A5_W = 95;
  localparam int D6_LO = 150;
  localparam int D6_W = 58;
  localparam int M7_LO = 208;
  localparam int M7_W = 23;

  // protocol codes
  localparam logic PROTOCOL_8B10B = 1'b0;
  localparam logic PROTOCOL_64B66B = 1'b1;

  // start symbols
  localparam logic [8:0] START_8B10B = 9'h1FB;
  localparam logic [7:0] START_64B66B = 8'h78;

  // flush wait, in cycles of the requester's own clock
  localparam int FLUSH_WAIT = 8;

  // cycles that a requester in PEND lets pass before it trusts a low
  // acknowledge: four edges of the slower clock and three of its own
  localparam int FLUSH_GUARD = 12;

  // cycles that a lane clock gate stays open after a disable
  localparam int CLEAR_CYCLES = 16;

  // register map
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_STATUS = 14'h004;
  localparam logic [13:0] LANE_BASE = 14'h400;
  localparam logic [13:0] HISTORY_BASE = 14'h2000;
  localparam logic [15:0] ID_CODE = 16'h5DE5;
  localparam logic [7:0] ID_VERSION = 8'h01;

  // sampling points precomputed from the period: k*P - 256 for k below MULTIPLES, and
  // for k below POINTS the offsets k*P - 256 modulo 256 and P/2 + k*P - 256 modulo 1024,
  // the phase limit 256 - k*P and the edge index limit -floor((P/2 + k*P - 256) / 16),
  // both clamped at 0, and the bit starts k*P - P/2 modulo 2048 and floor(k*P / 16)
  // modulo 64; a beat holds at most POINTS sampling points
  localparam int MULTIPLES = 8;
  localparam int POINTS = 7;
  localparam int STEP_LIMIT_BITS = 9;
  localparam int EDGE_LIMIT_BITS = 4;
  localparam int STEP_START_BITS = 11;
  localparam int EDGE_START_BITS = 6;

endpackage
