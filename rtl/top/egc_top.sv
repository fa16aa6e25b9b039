// Endcap electron and photon clusterer

module egc_top
  import egc_pkg::*;
#(
  parameter int N_TILES = 14,
  localparam int SCAN_CHAINS = 2 * N_TILES + 8
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic [1:0]             cell_valid,
  input  logic [2*CELL_W-1:0]    cell_data,
  input  logic                   cell_first,
  input  logic                   cell_last,
  output logic                   clus_valid,
  output logic [WORD_W-1:0]      clus_data,
  output logic                   clus_last,
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = N_TILES / 2;
  localparam int MAP_WORD_W = MAP_RUN_END_BIT + 1;
  localparam int TAG_LSB = LIVE_SEED_VALID_BIT;
  localparam int TAG_W = LIVE_LINK_THRESH_LSB - LIVE_SEED_VALID_BIT;
  localparam int TOKEN_LSB = CLUS_WORD_LSB + WORD_SEQ_LSB;

  // resets
  logic                          rst_sync_n;
  logic                          rst_core;

  // register port and registers
  logic                          access;
  logic                          access_write;
  logic [7:0]                    access_addr;
  logic [31:0]                   access_wdata;
  logic [31:0]                   access_rdata;
  logic                          cfg_write;
  logic [7:0]                    status_receiver;
  logic                          status_overflow;
  logic [E_W-1:0]                seed_thresh;
  logic [E_W-1:0]                link_thresh;
  logic [E_W-1:0]                pileup_thresh;
  logic [5:0]                    seed_layers;
  logic [PROJ_W-1:0]             seed_excl;
  logic [N_LAYERS*Z_W-1:0]       layer_z;
  logic [N_LAYERS*WINDOW_W-1:0]  link_window;
  logic [N_LAYERS*RADIUS_W-1:0]  cyl_radius;
  logic [N_LAYERS*16-1:0]        cyl_area;
  logic [N_LAYERS*16-1:0]        inv_area;

  // held beat and close record
  logic                          hold_valid;
  logic                          hold_live;
  logic                          hold_first;
  logic                          hold_last;
  logic [1:0]                    hold_keep;
  logic [1:0]                    hold_new_run;
  logic [CELL_MASKED_BIT:0]      hold_cell0;
  logic [CELL_MASKED_BIT:0]      hold_cell1;
  logic [9:0]                    hold_index;
  logic                          hold_set;
  logic [10:0]                   hold_count;
  logic                          hold_malformed;
  logic                          hold_changed;
  logic                          hold_discarded;
  logic [LIVE_W-1:0]             live;
  logic                          live_busy;
  logic [TAG_W-1:0]              tag [2];

  logic                          close_valid;
  logic                          close_set;
  logic [10:0]                   close_count;
  logic                          close_malformed;
  logic                          close_changed;
  logic                          close_overflow;
  logic                          close_discarded;

  // replay
  logic                          read_enable;
  logic                          read_set;
  logic [7:0]                    read_row;
  logic [4*MAP_WORD_W-1:0]       read_data;
  logic [LAYER_W-1:0]            pileup_ordinal;
  logic [PILEUP_W-1:0]           pileup0;
  logic [PILEUP_W-1:0]           pileup1;
  logic [REPLAY_W-1:0]           replay;
  logic                          replay_busy;
  logic                          token_valid;
  logic [SEQ_W-1:0]              token_sequence;
  logic                          token_malformed;
  logic                          token_changed;
  logic                          token_overflow;

  // row entry registers and tile chains
  logic                          rst_entry [2];
  logic [LIVE_W-1:0]             live_entry [2];
  logic                          live_entry_busy [2];
  logic [REPLAY_W-1:0]           replay_entry [2];
  logic                          replay_entry_busy [2];
  logic                          token_entry [2];
  logic [SEQ_W-1:0]              token_sequence_entry [2];
  logic [2:0]                    token_flags_entry [2];
  logic [CLUS_W-1:0]             clus_entry [2];
  logic                          rst_chain [2][COLUMNS+1];
  logic [LIVE_W-1:0]             live_chain [2][COLUMNS+1];
  logic [REPLAY_W-1:0]           replay_chain [2][COLUMNS+1];
  logic [CLUS_W-1:0]             clus_chain [2][COLUMNS+1];

  // synchronize the core reset, then register it for the units
  egc_sync u_rst_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk_core) begin
    rst_core <= !rst_sync_n;
  end

  // register port
  egc_cfg_port u_cfg_port (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  egc_regfile u_regfile (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .cfg_write     (cfg_write),
    .status_set    (status_receiver | {1'b0, status_overflow, 6'b0}),
    .seed_thresh   (seed_thresh),
    .link_thresh   (link_thresh),
    .pileup_thresh (pileup_thresh),
    .seed_layers   (seed_layers),
    .seed_excl     (seed_excl),
    .layer_z       (layer_z),
    .link_window   (link_window),
    .cyl_radius    (cyl_radius),
    .cyl_area      (cyl_area),
    .inv_area      (inv_area)
  );

  // west: receiver, seeds, cell map and pileup
  egc_receiver u_receiver (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_sync_n     (rst_sync_n),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_first     (cell_first),
    .cell_last      (cell_last),
    .cfg_write      (cfg_write),
    .layer_z        (layer_z),
    .link_window    (link_window),
    .link_thresh    (link_thresh),
    .status_set     (status_receiver),
    .hold_valid     (hold_valid),
    .hold_live      (hold_live),
    .hold_first     (hold_first),
    .hold_last      (hold_last),
    .hold_keep      (hold_keep),
    .hold_new_run   (hold_new_run),
    .hold_cell0     (hold_cell0),
    .hold_cell1     (hold_cell1),
    .hold_index     (hold_index),
    .hold_set       (hold_set),
    .hold_count     (hold_count),
    .hold_malformed (hold_malformed),
    .hold_changed   (hold_changed),
    .hold_discarded (hold_discarded),
    .live           (live),
    .live_busy      (live_busy)
  );

  egc_seed_dispatch #(
    .N_TILES (N_TILES)
  ) u_seed_dispatch (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .cfg_write       (cfg_write),
    .seed_thresh     (seed_thresh),
    .seed_layers     (seed_layers),
    .seed_excl       (seed_excl),
    .status_overflow (status_overflow),
    .hold_valid      (hold_valid),
    .hold_live       (hold_live),
    .hold_first      (hold_first),
    .hold_last       (hold_last),
    .hold_keep       (hold_keep),
    .hold_cell0      (hold_cell0),
    .hold_cell1      (hold_cell1),
    .hold_set        (hold_set),
    .hold_count      (hold_count),
    .hold_malformed  (hold_malformed),
    .hold_changed    (hold_changed),
    .hold_discarded  (hold_discarded),
    .tag_row0        (tag[0]),
    .tag_row1        (tag[1]),
    .close_valid     (close_valid),
    .close_set       (close_set),
    .close_count     (close_count),
    .close_malformed (close_malformed),
    .close_changed   (close_changed),
    .close_overflow  (close_overflow),
    .close_discarded (close_discarded)
  );

  egc_cell_map u_cell_map (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .hold_live    (hold_live),
    .hold_last    (hold_last),
    .hold_keep    (hold_keep),
    .hold_new_run (hold_new_run),
    .hold_cell0   (hold_cell0),
    .hold_cell1   (hold_cell1),
    .hold_index   (hold_index),
    .hold_set     (hold_set),
    .read_enable  (read_enable),
    .read_set     (read_set),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  egc_pileup u_pileup (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .pileup_thresh (pileup_thresh),
    .inv_area      (inv_area),
    .cyl_area      (cyl_area),
    .hold_live     (hold_live),
    .hold_first    (hold_first),
    .hold_last     (hold_last),
    .hold_keep     (hold_keep),
    .hold_new_run  (hold_new_run),
    .hold_cell0    (hold_cell0),
    .hold_cell1    (hold_cell1),
    .hold_set      (hold_set),
    .read_set      (read_set),
    .read_ordinal  (pileup_ordinal),
    .read_pileup0  (pileup0),
    .read_pileup1  (pileup1)
  );

  egc_replay u_replay (
    .clk             (clk_core),
    .rst             (rst_core),
    .cfg_write       (cfg_write),
    .layer_z         (layer_z),
    .cyl_radius      (cyl_radius),
    .close_valid     (close_valid),
    .close_set       (close_set),
    .close_count     (close_count),
    .close_malformed (close_malformed),
    .close_changed   (close_changed),
    .close_overflow  (close_overflow),
    .close_discarded (close_discarded),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .read_row        (read_row),
    .read_data       (read_data),
    .pileup_ordinal  (pileup_ordinal),
    .pileup0         (pileup0),
    .pileup1         (pileup1),
    .replay          (replay),
    .replay_busy     (replay_busy),
    .token_valid     (token_valid),
    .token_sequence  (token_sequence),
    .token_malformed (token_malformed),
    .token_changed   (token_changed),
    .token_overflow  (token_overflow)
  );

  // Register each stream again at the row's west end, reset included, so
  // that a tile sees the reset in step with the beats that it clears.
  for (genvar row = 0; row < 2; row++) begin : g_entry
    always_ff @(posedge clk_core) begin
      rst_entry[row] <= rst_core;
      token_entry[row] <= token_valid;
    end

    // A beat is 0 wherever its busy flag is clear, and the token fields
    // change only after a replay beat, so each entry register is clocked
    // only while its beat or the one it holds may be non-zero.
    always_ff @(posedge clk_core) begin
      live_entry_busy[row] <= rst_core | live_busy;
      replay_entry_busy[row] <= rst_core | replay_busy;
    end

    always_ff @(posedge clk_core) begin
      if (rst_core | live_busy | live_entry_busy[row])
        live_entry[row] <= {live[LIVE_W-1:TAG_LSB+TAG_W], tag[row], live[TAG_LSB-1:0]};
    end

    always_ff @(posedge clk_core) begin
      if (rst_core | replay_busy | replay_entry_busy[row]) begin
        replay_entry[row] <= replay;
        token_sequence_entry[row] <= token_sequence;
        token_flags_entry[row] <= {token_overflow, token_changed, token_malformed};
      end
    end

    // a token holds the sequence and flags in their word positions
    always_comb begin
      clus_entry[row] = '0;
      clus_entry[row][CLUS_TOKEN_BIT] = token_entry[row];
      clus_entry[row][TOKEN_LSB +: SEQ_W] = token_sequence_entry[row];
      clus_entry[row][CLUS_WORD_LSB + WORD_MALFORMED_BIT +: 3] = token_flags_entry[row];
    end

    assign rst_chain[row][0] = rst_entry[row];
    assign live_chain[row][0] = live_entry[row];
    assign replay_chain[row][0] = replay_entry[row];
    assign clus_chain[row][0] = clus_entry[row];
  end

  // two rows of tiles; tile 2c + r sits in row r, column c
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      egc_tile u_tile (
        .clk_core    (clk_core),
        .rst_west    (rst_chain[row][column]),
        .rst_east    (rst_chain[row][column + 1]),
        .live_west   (live_chain[row][column]),
        .live_east   (live_chain[row][column + 1]),
        .replay_west (replay_chain[row][column]),
        .replay_east (replay_chain[row][column + 1]),
        .clus_west   (clus_chain[row][column]),
        .clus_east   (clus_chain[row][column + 1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[2 * (2 * column + row) +: 2]),
        .scan_out    (scan_out[2 * (2 * column + row) +: 2])
      );
    end
  end

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:2*N_TILES] = '0;

  // east: merger, reset from the end of row 0
  egc_merger #(
    .N_TILES (N_TILES)
  ) u_merger (
    .clk        (clk_core),
    .rst        (rst_chain[0][COLUMNS]),
    .scan_en    (scan_en),
    .clus_row0  (clus_chain[0][COLUMNS]),
    .clus_row1  (clus_chain[1][COLUMNS]),
    .clus_valid (clus_valid),
    .clus_data  (clus_data),
    .clus_last  (clus_last)
  );

endmodule
