// Clusterer widths and bus fields

package egc_pkg;

  // sizes
  localparam int N_LAYERS = 32;
  localparam int MAX_CELLS = 1024;
  localparam int EVENT_INTERVAL = 560;
  localparam int REPLAY_DELAY = 48;
  localparam int REPLAY_GAP = 32;
  // A replay lasts at most this many cycles, end beat included: 256 rows,
  // 15 split rows and the end beat, the most that an event in layer order
  // can need.
  localparam int REPLAY_CYCLES_MAX = 272;
  localparam int TOKEN_DELAY = 16;

  // number formats
  localparam int E_W = 16;
  localparam int LAYER_W = 5;
  localparam int PROJ_W = 14;
  localparam int POS_W = 16;
  localparam int Z_W = 13;
  localparam int WINDOW_W = 10;
  localparam int RADIUS_W = 8;
  localparam int R2_W = 20;
  localparam int PILEUP_W = 26;
  localparam int SLOPE_W = 18;
  localparam int ICPT_W = 16;
  localparam int CLUS_E_W = 26;
  localparam int SEQ_W = 8;

  // cell word
  localparam int CELL_W = 64;
  localparam int CELL_E_LSB = 0;
  localparam int CELL_LAYER_LSB = 16;
  localparam int CELL_XZ_LSB = 21;
  localparam int CELL_YZ_LSB = 35;
  localparam int CELL_MASKED_BIT = 49;

  // stored cell map word; fields as the cell word, with the run end in bit 50
  localparam int MAP_RUN_END_BIT = 50;

  // cluster word
  localparam int WORD_W = 128;
  localparam int WORD_E_LSB = 0;
  localparam int WORD_X0_LSB = 26;
  localparam int WORD_Y0_LSB = 42;
  localparam int WORD_DXDZ_LSB = 58;
  localparam int WORD_DYDZ_LSB = 76;
  localparam int WORD_DEPTH_LSB = 94;
  localparam int WORD_DEPTH_W = 6;
  localparam int WORD_SEED_LSB = 100;
  localparam int WORD_SEED_W = 4;
  localparam int WORD_SEQ_LSB = 104;
  localparam int WORD_EMPTY_BIT = 112;
  localparam int WORD_MALFORMED_BIT = 113;
  localparam int WORD_CFG_CHANGED_BIT = 114;
  localparam int WORD_SEED_OVERFLOW_BIT = 115;
  localparam int WORD_FIT_HELD_BIT = 116;
  localparam int WORD_FITTED_BIT = 117;

  // live beat
  localparam int LIVE_FIRST_BIT = 0;
  localparam int LIVE_LAST_BIT = 1;
  localparam int LIVE_VALID_LSB = 2;
  localparam int LIVE_SEED_VALID_BIT = 4;
  localparam int LIVE_SEED_LANE_BIT = 5;
  localparam int LIVE_SEED_COLUMN_LSB = 6;
  localparam int LIVE_SEED_COLUMN_W = 3;
  localparam int LIVE_SEED_INDEX_LSB = 9;
  localparam int LIVE_SEED_XZ_LSB = 13;
  localparam int LIVE_SEED_YZ_LSB = 27;
  localparam int LIVE_LINK_THRESH_LSB = 41;
  localparam int LIVE_LANE_LSB = 57;
  localparam int LIVE_LANE_W = 73;
  localparam int LANE_E_OFF = 0;
  localparam int LANE_X_OFF = 16;
  localparam int LANE_Y_OFF = 32;
  localparam int LANE_Z_OFF = 48;
  localparam int LANE_WINDOW_OFF = 61;
  localparam int LANE_NEW_RUN_OFF = 71;
  localparam int LANE_MASKED_OFF = 72;
  localparam int LIVE_W = LIVE_LANE_LSB + 2 * LIVE_LANE_W;

  // replay beat
  localparam int REPLAY_FIRST_BIT = 0;
  localparam int REPLAY_LAST_BIT = 1;
  localparam int REPLAY_VALID_LSB = 2;
  localparam int REPLAY_SLOT_LSB = 6;
  localparam int REPLAY_CELL_LSB = 10;
  localparam int REPLAY_CELL_W = 48;
  localparam int RCELL_E_OFF = 0;
  localparam int RCELL_X_OFF = 16;
  localparam int RCELL_Y_OFF = 32;
  localparam int REPLAY_SLOT_INFO_LSB = 202;
  localparam int REPLAY_SLOT_INFO_W = 60;
  localparam int SLOT_CLOSE_OFF = 0;
  localparam int SLOT_Z_OFF = 1;
  localparam int SLOT_R2_OFF = 14;
  localparam int SLOT_PILEUP_OFF = 34;
  localparam int REPLAY_SEQ_LSB = 322;
  localparam int REPLAY_MALFORMED_BIT = 330;
  localparam int REPLAY_CFG_CHANGED_BIT = 331;
  localparam int REPLAY_SEED_OVERFLOW_BIT = 332;
  localparam int REPLAY_W = 333;

  // cluster beat
  localparam int CLUS_VALID_BIT = 0;
  localparam int CLUS_TOKEN_BIT = 1;
  localparam int CLUS_WORD_LSB = 2;
  localparam int CLUS_W = 130;

endpackage
