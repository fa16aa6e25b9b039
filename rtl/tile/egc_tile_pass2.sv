// Tile pass 2, energy in the cylinder

module egc_tile_pass2
  import egc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // west-edge replay register
  input  logic [REPLAY_W-1:0] replay,

  // final axis of pass 1
  input  logic                final_valid,
  input  logic [ICPT_W-1:0]   final_x0,
  input  logic [SLOPE_W-1:0]  final_dxdz,
  input  logic [ICPT_W-1:0]   final_y0,
  input  logic [SLOPE_W-1:0]  final_dydz,
  input  logic [3:0]          final_seed,
  input  logic                final_fitted,
  input  logic                final_held,

  // cluster word, complete from the cycle after word_done until the next replay
  output logic                word_done,
  output logic [WORD_W-1:0]   word
);

  localparam int CELLS = 4;
  localparam int SLOTS = 2;
  localparam int SLOT_E_W = E_W + 2;
  localparam int RUN_W = CLUS_E_W + 1;
  localparam int PRODUCT_W = SLOPE_W + Z_W;
  localparam int FRACTION_W = 15;
  localparam int FLAGS_W = SEQ_W + 3;

  typedef struct packed {
    logic [ICPT_W-1:0]  x0;
    logic [SLOPE_W-1:0] dxdz;
    logic [ICPT_W-1:0]  y0;
    logic [SLOPE_W-1:0] dydz;
  } axis_t;

  // replay beat fields
  logic                           first;
  logic                           last;
  logic [CELLS-1:0]               cell_valid;
  logic [CELLS-1:0]               cell_slot;
  logic [SLOTS-1:0]               close;
  logic [SLOTS-1:0][Z_W-1:0]      slot_z;
  logic [SLOTS-1:0][R2_W-1:0]     slot_r2;
  logic [SLOTS-1:0][PILEUP_W-1:0] slot_pileup;
  logic [FLAGS_W-1:0]             end_flags;

  // axis hold registers
  logic                           pending_clk;
  logic                           active_clk;
  logic                           slope_clk;
  logic                           pending_valid;
  logic                           pending_fresh;
  logic                           active_valid;
  logic                           replaying;
  logic                           slope_load;
  logic [SLOPE_W-1:0]             slope_x;
  logic [SLOPE_W-1:0]             slope_y;
  axis_t                          pending_axis;
  axis_t                          active_axis;
  logic [3:0]                     pending_seed;
  logic                           pending_fitted;
  logic                           pending_held;
  logic [3:0]                     active_seed;
  logic                           active_fitted;
  logic                           active_held;
  logic [ICPT_W-1:0]              intercept_x;
  logic [ICPT_W-1:0]              intercept_y;
  logic [FLAGS_W-1:0]             word_flags;

  // centres
  logic signed [PRODUCT_W-1:0]    product_x [SLOTS];
  logic signed [PRODUCT_W-1:0]    product_y [SLOTS];
  logic [SLOTS-1:0][POS_W-1:0]    shift_x_s1;
  logic [SLOTS-1:0][POS_W-1:0]    shift_y_s1;

  // slot and beat information down the pipeline
  logic                           filled;
  logic                           filled_s [1:2];
  logic [SLOTS-1:0][R2_W-1:0]     r2_s [1:3];
  logic [SLOTS-1:0][PILEUP_W-1:0] pileup_s [1:5];
  logic [SLOTS-1:0]               close_s [1:6];
  logic                           first_s [1:7];
  logic                           last_s [1:7];

  // cells
  logic [CELLS-1:0]               inside_s4;
  logic [CELLS-1:0]               slot_s4;
  logic [CELLS-1:0][E_W-1:0]      energy_s4;
  logic [SLOT_E_W-1:0]            energy_first;
  logic [SLOT_E_W-1:0]            energy_second;
  logic [SLOT_E_W-1:0]            energy_both;
  logic [SLOT_E_W-1:0]            energy_first_s5;
  logic [SLOT_E_W-1:0]            energy_second_s5;
  logic [SLOT_E_W-1:0]            energy_both_s5;
  logic                           inside_s5;

  // runs
  logic [CLUS_E_W-1:0]            open_run;
  logic [CLUS_E_W-1:0]            run_joined;
  logic signed [RUN_W-1:0]        excess_first;
  logic signed [RUN_W-1:0]        excess_split;
  logic signed [RUN_W-1:0]        excess_joined;
  logic signed [RUN_W-1:0]        excess_s6 [SLOTS];

  // cluster
  logic [SLOTS-1:0][CLUS_E_W-1:0] contribution;
  logic [SLOTS-1:0]               counted;
  logic [CLUS_E_W-1:0]            contribution_s7;
  logic [1:0]                     counted_s7;
  logic                           closed_s7;
  logic [CLUS_E_W-1:0]            cluster_energy;
  logic [WORD_DEPTH_W-1:0]        depth;

  // unpack the replay beat
  assign first = replay[REPLAY_FIRST_BIT];
  assign last = replay[REPLAY_LAST_BIT];
  assign cell_valid = replay[REPLAY_VALID_LSB +: CELLS];
  assign filled = |cell_valid;
  assign cell_slot = replay[REPLAY_SLOT_LSB +: CELLS];
  assign end_flags = {replay[REPLAY_SEED_OVERFLOW_BIT],
                      replay[REPLAY_CFG_CHANGED_BIT],
                      replay[REPLAY_MALFORMED_BIT],
                      replay[REPLAY_SEQ_LSB +: SEQ_W]};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_fields
    localparam int LSB = REPLAY_SLOT_INFO_LSB + s * REPLAY_SLOT_INFO_W;
    assign close[s] = replay[LSB + SLOT_CLOSE_OFF];
    assign slot_z[s] = replay[LSB + SLOT_Z_OFF +: Z_W];
    assign slot_r2[s] = replay[LSB + SLOT_R2_OFF +: R2_W];
    assign slot_pileup[s] = replay[LSB + SLOT_PILEUP_OFF +: PILEUP_W];
  end

  // hold the final axis until the replay starts
  egc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_axis.x0 <= final_x0;
    pending_axis.dxdz <= final_dxdz;
    pending_axis.y0 <= final_y0;
    pending_axis.dydz <= final_dydz;
    pending_seed <= final_seed;
    pending_fitted <= final_fitted;
    pending_held <= final_held;
  end

  // move it to the active axis on the replay's first beat
  egc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (first),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_axis <= pending_axis;
    active_seed <= pending_seed;
    active_fitted <= pending_fitted;
    active_held <= pending_held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (final_valid) begin
        pending_valid <= 1'b1;
      end else if (first) begin
        pending_valid <= 1'b0;
      end
      if (first) begin
        active_valid <= pending_valid;
      end
    end
  end

  // The first beat is taken in while the active axis loads, so it reads the
  // pending intercepts directly.
  assign intercept_x = first ? pending_axis.x0 : active_axis.x0;
  assign intercept_y = first ? pending_axis.y0 : active_axis.y0;

  // Copy the pending slopes for the multipliers outside a replay, so that no
  // select lies in the multiplier path. The copy is made in the cycle after
  // pending loads, so final_valid must come at least three cycles before the
  // replay's first beat; pass 1 ends at least four cycles before it.
  assign slope_load = pending_fresh && !replaying && !first;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_fresh <= 1'b0;
      replaying <= 1'b0;
    end else begin
      pending_fresh <= final_valid || (pending_fresh && !slope_load);
      if (first || last) begin
        replaying <= !last;
      end
    end
  end

  egc_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_load),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    slope_x <= pending_axis.dxdz;
    slope_y <= pending_axis.dydz;
  end

  // keep the end beat's sequence and flags
  always_ff @(posedge clk) begin
    if (last) begin
      word_flags <= end_flags;
    end
  end

  // stage 1: shift of the centre from the intercept at each slot's z
  for (genvar s = 0; s < SLOTS; s++) begin : g_shift
    assign product_x[s] = $signed(slope_x) * $signed({1'b0, slot_z[s]});
    assign product_y[s] = $signed(slope_y) * $signed({1'b0, slot_z[s]});

    always_ff @(posedge clk) begin
      if (filled) begin
        shift_x_s1[s] <= product_x[s][PRODUCT_W-1:FRACTION_W];
        shift_y_s1[s] <= product_y[s][PRODUCT_W-1:FRACTION_W];
      end
    end
  end

  // Slot and beat information, delayed to where it is used. A radius moves
  // only with a beat that has cells and a pileup only with its slot's close,
  // because the cells' test and the close are the only readers.
  always_ff @(posedge clk) begin
    filled_s[1] <= filled;
    filled_s[2] <= filled_s[1];
    if (filled) begin
      r2_s[1] <= slot_r2;
    end
    for (int i = 2; i <= 3; i++) begin
      if (filled_s[i-1]) begin
        r2_s[i] <= r2_s[i-1];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (close[s]) begin
        pileup_s[1][s] <= slot_pileup[s];
      end
      for (int i = 2; i <= 5; i++) begin
        if (close_s[i-1][s]) begin
          pileup_s[i][s] <= pileup_s[i-1][s];
        end
      end
    end
    close_s[1] <= close;
    first_s[1] <= first;
    for (int i = 2; i <= 6; i++) begin
      close_s[i] <= close_s[i-1];
    end
    for (int i = 2; i <= 7; i++) begin
      first_s[i] <= first_s[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 7; i++) begin
        last_s[i] <= 1'b0;
      end
    end else begin
      last_s[1] <= last;
      for (int i = 2; i <= 7; i++) begin
        last_s[i] <= last_s[i-1];
      end
    end
  end

  // stages 1 to 4: cylinder test of each cell
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    localparam int LSB = REPLAY_CELL_LSB + c * REPLAY_CELL_W;

    egc_tile_pass2_cell u_cell (
      .clk         (clk),
      .valid       (cell_valid[c]),
      .slot        (cell_slot[c]),
      .energy      (replay[LSB + RCELL_E_OFF +: E_W]),
      .x           (replay[LSB + RCELL_X_OFF +: POS_W]),
      .y           (replay[LSB + RCELL_Y_OFF +: POS_W]),
      .x0          (intercept_x),
      .y0          (intercept_y),
      .shift_x     (shift_x_s1),
      .shift_y     (shift_y_s1),
      .r2          (r2_s[3]),
      .in_cylinder (inside_s4[c]),
      .slot_out    (slot_s4[c]),
      .energy_out  (energy_s4[c])
    );
  end

  // stage 5: inside energy of slot 0, of slot 1 and of both
  always_comb begin
    energy_first = '0;
    energy_second = '0;
    energy_both = '0;
    for (int c = 0; c < CELLS; c++) begin
      if (inside_s4[c] && !slot_s4[c]) begin
        energy_first = energy_first + SLOT_E_W'(energy_s4[c]);
      end
      if (inside_s4[c] && slot_s4[c]) begin
        energy_second = energy_second + SLOT_E_W'(energy_s4[c]);
      end
      if (inside_s4[c]) begin
        energy_both = energy_both + SLOT_E_W'(energy_s4[c]);
      end
    end
  end

  // The sums are zero without an inside cell, so they load only for such a
  // beat and the beat after it.
  always_ff @(posedge clk) begin
    inside_s5 <= |inside_s4;
    if (rst || (|inside_s4) || inside_s5) begin
      energy_first_s5 <= energy_first;
      energy_second_s5 <= energy_second;
      energy_both_s5 <= energy_both;
    end
  end

  // stage 6: extend the open run, and close slot 0 before slot 1
  assign run_joined = open_run + CLUS_E_W'(energy_both_s5);
  assign excess_first = RUN_W'(open_run) + RUN_W'(energy_first_s5) - RUN_W'(pileup_s[5][0]);
  assign excess_split = RUN_W'(energy_second_s5) - RUN_W'(pileup_s[5][1]);
  assign excess_joined = RUN_W'(open_run) + RUN_W'(energy_both_s5) - RUN_W'(pileup_s[5][1]);

  // The open run is cleared while the next beat is an event's first, so that
  // no stale sum enters the new event.
  always_ff @(posedge clk) begin
    if (first_s[4] || close_s[5][1]) begin
      open_run <= '0;
    end else if (close_s[5][0]) begin
      open_run <= CLUS_E_W'(energy_second_s5);
    end else if (inside_s5) begin
      open_run <= run_joined;
    end
    if (close_s[5][0]) begin
      excess_s6[0] <= excess_first;
    end
    if (close_s[5][1]) begin
      excess_s6[1] <= close_s[5][0] ? excess_split : excess_joined;
    end
  end

  // stage 7: clamp at zero
  for (genvar s = 0; s < SLOTS; s++) begin : g_contribution
    assign contribution[s] = (close_s[6][s] && !excess_s6[s][RUN_W-1]) ? excess_s6[s][CLUS_E_W-1:0] : '0;
    assign counted[s] = close_s[6][s] && (excess_s6[s] > 0);
  end

  // Both are zero without a close, so they load only for a close and the
  // cycle after it.
  always_ff @(posedge clk) begin
    closed_s7 <= |close_s[6];
    if (rst || (|close_s[6]) || closed_s7) begin
      contribution_s7 <= contribution[0] + contribution[1];
      counted_s7 <= 2'(counted[0]) + 2'(counted[1]);
    end
  end

  // stage 8: add to the cluster
  always_ff @(posedge clk) begin
    if (first_s[7]) begin
      cluster_energy <= contribution_s7;
      depth <= WORD_DEPTH_W'(counted_s7);
    end else if (closed_s7) begin
      cluster_energy <= cluster_energy + contribution_s7;
      depth <= depth + WORD_DEPTH_W'(counted_s7);
    end
  end

  // signal the word while the end beat is in stage 7
  assign word_done = last_s[7] && active_valid;

  // pack the cluster word
  always_comb begin
    word = '0;
    word[WORD_E_LSB +: CLUS_E_W] = cluster_energy;
    word[WORD_X0_LSB +: ICPT_W] = active_axis.x0;
    word[WORD_Y0_LSB +: ICPT_W] = active_axis.y0;
    word[WORD_DXDZ_LSB +: SLOPE_W] = active_axis.dxdz;
    word[WORD_DYDZ_LSB +: SLOPE_W] = active_axis.dydz;
    word[WORD_DEPTH_LSB +: WORD_DEPTH_W] = depth;
    word[WORD_SEED_LSB +: WORD_SEED_W] = active_seed;
    word[WORD_SEQ_LSB +: SEQ_W] = word_flags[SEQ_W-1:0];
    word[WORD_MALFORMED_BIT] = word_flags[SEQ_W];
    word[WORD_CFG_CHANGED_BIT] = word_flags[SEQ_W + 1];
    word[WORD_SEED_OVERFLOW_BIT] = word_flags[SEQ_W + 2];
    word[WORD_FIT_HELD_BIT] = active_held;
    word[WORD_FITTED_BIT] = active_fitted;
  end

endmodule
