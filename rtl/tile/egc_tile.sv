// Clusterer tile

module egc_tile
  import egc_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_west,
  output logic                rst_east,
  input  logic [LIVE_W-1:0]   live_west,
  output logic [LIVE_W-1:0]   live_east,
  input  logic [REPLAY_W-1:0] replay_west,
  output logic [REPLAY_W-1:0] replay_east,
  input  logic [CLUS_W-1:0]   clus_west,
  output logic [CLUS_W-1:0]   clus_east,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  logic                         rst;
  logic [LIVE_W-1:0]            live;
  logic [REPLAY_W-1:0]          replay;
  logic [CLUS_W-1:0]            clus;

  logic                         live_load;
  logic                         replay_load;
  logic                         clus_east_load;
  logic                         clus_east_marked;

  logic                         seed_valid;
  logic [LIVE_SEED_COLUMN_W-1:0] seed_column;
  logic                         seed_take;
  logic [LIVE_W-1:0]            live_next;
  logic [CLUS_W-1:0]            clus_next;
  logic                         rst_east_n;
  logic [LIVE_W-1:0]            live_east_n;
  logic [REPLAY_W-1:0]          replay_east_n;
  logic [CLUS_W-1:0]            clus_east_n;

  logic                         final_valid;
  logic [ICPT_W-1:0]            final_x0;
  logic [SLOPE_W-1:0]           final_dxdz;
  logic [ICPT_W-1:0]            final_y0;
  logic [SLOPE_W-1:0]           final_dydz;
  logic [3:0]                   final_seed;
  logic                         final_fitted;
  logic                         final_held;

  logic                         word_done;
  logic [WORD_W-1:0]            word;

  // west-edge registers
  always_ff @(posedge clk_core) begin
    rst <= rst_west;
    live <= live_west;
    replay <= replay_west;
    clus <= clus_west;
  end

  // take or pass on the seed tag
  assign seed_valid = live[LIVE_SEED_VALID_BIT];
  assign seed_column = live[LIVE_SEED_COLUMN_LSB +: LIVE_SEED_COLUMN_W];
  assign seed_take = seed_valid && (seed_column == '0);

  always_comb begin
    live_next = live;
    if (seed_take) begin
      live_next[LIVE_SEED_VALID_BIT] = 1'b0;
    end else if (seed_valid) begin
      live_next[LIVE_SEED_COLUMN_LSB +: LIVE_SEED_COLUMN_W] = seed_column - 1'b1;
    end
  end

  // An east register of the live or replay stream loads in reset and while
  // the west register or the east register itself holds a beat with one of
  // the marker bits below. Every reader qualifies the other fields with
  // these bits, and the idle beat after a marked one is always passed on, so
  // a held beat never looks like a new one. The west registers load in every
  // cycle, because an enable from the late west ports would meet the early
  // clock of its gate. The cluster register also loads around the words and
  // tokens that this tile puts in.
  assign live_load = rst
                  || live[LIVE_FIRST_BIT] || live[LIVE_LAST_BIT]
                  || (|live[LIVE_VALID_LSB +: 2]) || live[LIVE_SEED_VALID_BIT]
                  || live_east[LIVE_FIRST_BIT] || live_east[LIVE_LAST_BIT]
                  || (|live_east[LIVE_VALID_LSB +: 2]) || live_east[LIVE_SEED_VALID_BIT];

  assign replay_load = rst
                    || replay[REPLAY_FIRST_BIT] || replay[REPLAY_LAST_BIT]
                    || (|replay[REPLAY_VALID_LSB +: 4])
                    || replay[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF]
                    || replay[REPLAY_SLOT_INFO_LSB + REPLAY_SLOT_INFO_W + SLOT_CLOSE_OFF]
                    || replay_east[REPLAY_FIRST_BIT] || replay_east[REPLAY_LAST_BIT]
                    || (|replay_east[REPLAY_VALID_LSB +: 4])
                    || replay_east[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF]
                    || replay_east[REPLAY_SLOT_INFO_LSB + REPLAY_SLOT_INFO_W + SLOT_CLOSE_OFF];

  assign clus_east_load = rst || clus_east_marked
                       || clus_next[CLUS_VALID_BIT] || clus_next[CLUS_TOKEN_BIT];

  // The kit's flops have only an inverted output, so the east-edge registers
  // hold the complement of the outputs and every east pin is driven straight
  // from a flop. Reset sets them, which drives the pins to 0.
  always_ff @(posedge clk_core) begin
    rst_east_n <= !rst;
    clus_east_marked <= clus_next[CLUS_VALID_BIT] || clus_next[CLUS_TOKEN_BIT];
    if (rst) begin
      live_east_n <= '1;
      replay_east_n <= '1;
      clus_east_n <= '1;
    end else begin
      if (live_load) begin
        live_east_n <= ~live_next;
      end
      if (replay_load) begin
        replay_east_n <= ~replay;
      end
      if (clus_east_load) begin
        clus_east_n <= ~clus_next;
      end
    end
  end

  assign rst_east = !rst_east_n;
  assign live_east = ~live_east_n;
  assign replay_east = ~replay_east_n;
  assign clus_east = ~clus_east_n;

  // pass 1
  egc_tile_pass1 u_pass1 (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .live         (live),
    .seed_take    (seed_take),
    .final_valid  (final_valid),
    .final_x0     (final_x0),
    .final_dxdz   (final_dxdz),
    .final_y0     (final_y0),
    .final_dydz   (final_dydz),
    .final_seed   (final_seed),
    .final_fitted (final_fitted),
    .final_held   (final_held)
  );

  // pass 2
  egc_tile_pass2 u_pass2 (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .replay       (replay),
    .final_valid  (final_valid),
    .final_x0     (final_x0),
    .final_dxdz   (final_dxdz),
    .final_y0     (final_y0),
    .final_dydz   (final_dydz),
    .final_seed   (final_seed),
    .final_fitted (final_fitted),
    .final_held   (final_held),
    .word_done    (word_done),
    .word         (word)
  );

  // cluster word into the chain
  egc_tile_output u_output (
    .clk       (clk_core),
    .rst       (rst),
    .clus      (clus),
    .word_done (word_done),
    .word      (word),
    .clus_next (clus_next)
  );

  // The scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
