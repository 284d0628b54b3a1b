package ksw_pkg;

  localparam int MOD_BITS = 28;
  localparam int DELTA_BITS = 48;
  localparam int DIGIT_BITS = 32;
  localparam int WORD_BITS = 64;
  localparam int COEFS = 128;
  localparam int PAIRS = 256;

  // lane pipeline, cycles after a command is in the lane input register
  localparam int LANE_KEY_READ = 0;
  localparam int LANE_ACC_READ = 8;
  localparam int LANE_SUBTRACT = 8;
  localparam int LANE_LEAD_OUT = 2;
  localparam int LANE_RESULT = 14;

  localparam int REDC_STAGES = 4;
  localparam int MONTMUL_STAGES = 6;

  // result FIFO words in a lane, output slice included
  localparam int RESULT_DEPTH = 40;

  // top schedule, in core_clk cycles
  // A key word taken at the port is in the lane input register KEY_PIPE
  // cycles later. The sequencer sees a full bank KEY_LAMBDA cycles after
  // its last word is taken, and key_ready rises KEY_KAPPA cycles after a
  // release. KEY_PIPE = KEY_LAMBDA + 2 and T_COMMIT = KEY_KAPPA + KEY_PIPE - 3
  // make a refill word land right after the last read of its bank.
  localparam int KEY_LAMBDA = 3;
  localparam int KEY_PIPE = KEY_LAMBDA + 2;
  localparam int KEY_KAPPA = 4;
  localparam int T_COMMIT = KEY_KAPPA + KEY_PIPE - 3;
  localparam int COMMIT_PAIR = PAIRS - 1 - T_COMMIT;

  // lead read to delta in the correction output register, and the lead
  // offset that puts delta in the lane's corr register at lane cycle 3
  localparam int CORR_MUL_STAGES = 3;
  localparam int CORR_OUTPUT = 2 + LANE_LEAD_OUT + 2 + MONTMUL_STAGES + 1 + CORR_MUL_STAGES + 1;
  localparam int D_LEAD = CORR_OUTPUT - 3;
  localparam int LEAD_GAP = LANE_ACC_READ + 1;

  // last mod-down pair to the next tile's first digit pair: a mod-down pair
  // uses the lane's reducers at lane cycle 3 and its multipliers at lane
  // cycle 8, a digit pair at lane cycles 0 and 4
  localparam int TILE_GAP = 5;

  // The mod-down pass commits TILE_GAP - 1 pairs later than a digit pass, so
  // that every digit pass is opened T_COMMIT + 1 cycles before it starts.
  localparam int DOWN_COMMIT_PAIR = COMMIT_PAIR + TILE_GAP - 1;

  localparam int DIGIT_BUFFER = 8;

  // lane stages, cycles after a command is in the lane input register
  localparam int LANE_LIFT = 4;
  localparam int LANE_MULT_DIGIT = 4;
  localparam int LANE_PRODUCT = LANE_MULT_DIGIT + MONTMUL_STAGES;
  localparam int LANE_ACC_WRITE = LANE_PRODUCT + 1;
  localparam int LANE_CORR_IN = 3;
  localparam int LANE_MULT_DOWN = LANE_SUBTRACT;

endpackage
