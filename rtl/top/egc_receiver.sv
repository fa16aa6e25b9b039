// Cell stream receiver

module egc_receiver
  import egc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         rst_sync_n,

  // west ports
  input  logic [1:0]                   cell_valid,
  input  logic [2*CELL_W-1:0]          cell_data,
  input  logic                         cell_first,
  input  logic                         cell_last,

  // registers
  input  logic                         cfg_write,
  input  logic [N_LAYERS*Z_W-1:0]      layer_z,
  input  logic [N_LAYERS*WINDOW_W-1:0] link_window,
  input  logic [E_W-1:0]               link_thresh,
  output logic [7:0]                   status_set,

  // held beat, with the close record on its last beat
  output logic                         hold_valid,
  output logic                         hold_live,
  output logic                         hold_first,
  output logic                         hold_last,
  output logic [1:0]                   hold_keep,
  output logic [1:0]                   hold_new_run,
  output logic [CELL_MASKED_BIT:0]     hold_cell0,
  output logic [CELL_MASKED_BIT:0]     hold_cell1,
  output logic [9:0]                   hold_index,
  output logic                         hold_set,
  output logic [10:0]                  hold_count,
  output logic                         hold_malformed,
  output logic                         hold_changed,
  output logic                         hold_discarded,

  // live beat without seed tags, and a flag set wherever it may be non-zero
  output logic [LIVE_W-1:0]            live,
  output logic                         live_busy
);

  localparam int KEEP_W = CELL_MASKED_BIT + 1;
  localparam int INDEX_W = 10;
  localparam int COUNT_W = 11;
  localparam int AGE_W = 9;
  localparam int SINCE_W = 10;
  localparam int RUN_AGE_W = 5;
  localparam logic [AGE_W-1:0] LAST_AGE = AGE_W'(511);
  localparam logic [RUN_AGE_W-1:0] RUN_SPACING = RUN_AGE_W'(16);

  // input registers
  logic [1:0]          in_valid;
  logic                in_first;
  logic                in_last;
  logic [KEEP_W-1:0]   in_cell0;
  logic [KEEP_W-1:0]   in_cell1;

  // event state
  logic                open_q;
  logic                discard_q;
  logic                malformed_q;
  logic                changed_q;
  logic                set_q;
  logic                next_set_q;
  logic                have_cell_q;
  logic [AGE_W-1:0]    age_q;
  logic [SINCE_W-1:0]  since_accept_q;
  logic [COUNT_W-1:0]  count_q;
  logic [LAYER_W-1:0]  layer_q;
  logic [RUN_AGE_W-1:0] run_age_q;

  // framing
  logic                in_event;
  logic                close_previous;
  logic                stray;
  logic                early;
  logic                discard;
  logic                lane_fault;
  logic                timeout;
  logic                ends;
  logic                record;

  // cells
  logic [COUNT_W-1:0]  base;
  logic [COUNT_W-1:0]  base1;
  logic                want0;
  logic                want1;
  logic                keep0;
  logic                keep1;
  logic                capped;
  logic                have_previous;
  logic [LAYER_W-1:0]  layer0;
  logic [LAYER_W-1:0]  layer1;
  logic                new_run0;
  logic                new_run1;
  logic                order_fault;
  logic                spacing_fault;
  logic                event_fault;

  // first pipeline stage
  logic                a_valid;
  logic                a_live;
  logic                a_first;
  logic                a_last;
  logic                a_set;
  logic [1:0]          a_keep;
  logic [1:0]          a_new_run;
  logic [KEEP_W-1:0]   a_cell0;
  logic [KEEP_W-1:0]   a_cell1;
  logic [INDEX_W-1:0]  a_index;

  // lookup stage
  logic                z_busy;
  logic                z_first;
  logic                z_last;
  logic [1:0]          z_keep;
  logic [E_W-1:0]      z_link_thresh;
  logic [E_W-1:0]      z_energy [2];
  logic [PROJ_W-1:0]   z_xz [2];
  logic [PROJ_W-1:0]   z_yz [2];
  logic [Z_W-1:0]      z_z [2];
  logic [WINDOW_W-1:0] z_window [2];
  logic [1:0]          z_new_run;
  logic [1:0]          z_masked;
  logic [LAYER_W-1:0]  lookup_layer;
  logic [Z_W-1:0]      lookup_z;
  logic [WINDOW_W-1:0] lookup_window;
  logic [Z_W-1:0]      run_z_q;
  logic [WINDOW_W-1:0] run_window_q;
  logic [Z_W-1:0]      lane_z [2];
  logic [WINDOW_W-1:0] lane_window [2];
  logic [POS_W-1:0]    x [2];
  logic [POS_W-1:0]    y [2];
  logic [LIVE_W-1:0]   live_next;

  // Hold the framing bits in reset straight from the synchronizer, so that
  // beats at edges 0 and 1 after the reset are ignored.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_valid <= '0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= cell_valid;
      in_first <= cell_first;
      in_last <= cell_last;
    end
  end

  always_ff @(posedge clk) begin
    in_cell0 <= cell_data[KEEP_W-1:0];
    in_cell1 <= cell_data[CELL_W +: KEEP_W];
  end

  // open, close and discard events
  assign in_event = in_first | open_q;
  assign close_previous = in_first & open_q;
  assign stray = !in_event & ((|in_valid) | in_last);
  assign early = since_accept_q < SINCE_W'(EVENT_INTERVAL);
  assign discard = in_first ? early : discard_q;
  assign lane_fault = in_event & (in_valid == 2'b10);
  assign timeout = open_q & !in_first & !in_last & (age_q == LAST_AGE);
  assign ends = in_event & (in_last | timeout);

  // number the cells and apply the cap
  assign base = in_first ? '0 : count_q;
  assign want0 = in_event & in_valid[0];
  assign want1 = in_event & in_valid[0] & in_valid[1];
  assign keep0 = want0 & !base[COUNT_W-1];
  assign base1 = base + COUNT_W'(keep0);
  assign keep1 = want1 & !base1[COUNT_W-1];
  assign capped = (want0 & !keep0) | (want1 & !keep1);

  // check layer order and run spacing
  assign have_previous = !in_first & have_cell_q;
  assign layer0 = in_cell0[CELL_LAYER_LSB +: LAYER_W];
  assign layer1 = in_cell1[CELL_LAYER_LSB +: LAYER_W];
  assign new_run0 = keep0 & (!have_previous | (layer0 != layer_q));
  assign new_run1 = keep1 & (layer1 != layer0);
  assign order_fault = (keep0 & have_previous & (layer0 < layer_q)) | (keep1 & (layer1 < layer0));
  assign spacing_fault = (new_run0 & have_previous & (run_age_q < RUN_SPACING))
                       | (new_run1 & (new_run0 | (run_age_q < RUN_SPACING)));
  assign event_fault = order_fault | spacing_fault | capped | lane_fault | timeout;

  assign record = in_event & (in_first | ends | keep0);

  // update the event state
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      discard_q <= 1'b0;
      malformed_q <= 1'b0;
      changed_q <= 1'b0;
      set_q <= 1'b0;
      next_set_q <= 1'b0;
      have_cell_q <= 1'b0;
      age_q <= '0;
      since_accept_q <= SINCE_W'(EVENT_INTERVAL);
      count_q <= '0;
      layer_q <= '0;
      run_age_q <= '0;
    end else begin
      if (in_event) begin
        open_q <= !ends;
        discard_q <= discard;
        malformed_q <= (in_first ? early : malformed_q) | event_fault;
        changed_q <= (in_first ? 1'b0 : changed_q) | cfg_write;
        count_q <= base1 + COUNT_W'(keep1);
        have_cell_q <= have_previous | keep0;
        age_q <= in_first ? AGE_W'(1) : age_q + AGE_W'(1);
      end
      if (keep1)
        layer_q <= layer1;
      else if (keep0)
        layer_q <= layer0;
      if (new_run0 | new_run1)
        run_age_q <= RUN_AGE_W'(1);
      else if (run_age_q != RUN_SPACING)
        run_age_q <= run_age_q + RUN_AGE_W'(1);
      if (in_first & !early) begin
        set_q <= next_set_q;
        next_set_q <= !next_set_q;
        since_accept_q <= SINCE_W'(1);
      end else if (early) begin
        since_accept_q <= since_accept_q + SINCE_W'(1);
      end
    end
  end

  // report stream errors
  always_ff @(posedge clk) begin
    if (rst)
      status_set <= '0;
    else
      status_set <= {close_previous, 1'b0, in_first & early, timeout, stray | lane_fault,
                     capped, spacing_fault, order_fault};
  end

  // first stage: the beat as taken
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_live <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_keep <= '0;
    end else begin
      a_valid <= record;
      a_live <= record & !discard;
      a_first <= in_first;
      a_last <= ends;
      a_keep <= {keep1, keep0} & {2{!discard}};
    end
  end

  always_ff @(posedge clk) begin
    a_new_run <= {new_run1, new_run0} & {2{!discard}};
    a_cell0 <= (keep0 & !discard) ? in_cell0 : '0;
    a_cell1 <= (keep1 & !discard) ? in_cell1 : '0;
    a_index <= base[INDEX_W-1:0];
    a_set <= in_first ? next_set_q : set_q;
  end

  // The first stage holds each beat one cycle. A cell_first while an event
  // is open marks the held beat as the open event's last, or, when no beat
  // is held, stands in as a last beat of its own.
  assign hold_valid = a_valid | close_previous;
  assign hold_live = a_valid ? a_live : (close_previous & !discard_q);
  assign hold_first = a_valid & a_first;
  assign hold_last = (a_valid & a_last) | close_previous;
  assign hold_keep = a_keep;
  assign hold_new_run = a_new_run;
  assign hold_cell0 = a_cell0;
  assign hold_cell1 = a_cell1;
  assign hold_index = a_index;
  assign hold_set = a_valid ? a_set : set_q;

  // Take the close record from the state after the event's last beat. A
  // discarded event counts its cells for the cap rule but stores none.
  assign hold_count = discard_q ? '0 : count_q;
  assign hold_malformed = malformed_q | close_previous;
  assign hold_changed = changed_q | cfg_write;
  assign hold_discarded = discard_q;

  // Look up z and the link window once a beat, for the run that starts in
  // it, and keep the open run's values. Only a malformed event starts two
  // runs in one beat, and lane 1 then takes lane 0's values.
  assign lookup_layer = hold_new_run[0] ? hold_cell0[CELL_LAYER_LSB +: LAYER_W]
                                        : hold_cell1[CELL_LAYER_LSB +: LAYER_W];
  assign lookup_z = layer_z[lookup_layer * Z_W +: Z_W];
  assign lookup_window = link_window[lookup_layer * WINDOW_W +: WINDOW_W];
  assign lane_z[0] = hold_new_run[0] ? lookup_z : run_z_q;
  assign lane_window[0] = hold_new_run[0] ? lookup_window : run_window_q;
  assign lane_z[1] = |hold_new_run ? lookup_z : run_z_q;
  assign lane_window[1] = |hold_new_run ? lookup_window : run_window_q;

  always_ff @(posedge clk) begin
    if (|hold_new_run) begin
      run_z_q <= lookup_z;
      run_window_q <= lookup_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      z_first <= 1'b0;
      z_last <= 1'b0;
      z_keep <= '0;
    end else begin
      z_first <= hold_live & hold_first;
      z_last <= hold_live & hold_last;
      z_keep <= hold_keep;
    end
  end

  // The lookup stage takes 0 unless hold_live is set, which needs a_valid or
  // in_first. It is clocked only then and in the cycle after, and z_busy
  // and live_busy mark where the stage and the live beat may be non-zero.
  always_ff @(posedge clk) begin
    z_busy <= rst | a_valid | in_first;
    live_busy <= rst | z_busy;
  end

  always_ff @(posedge clk) begin
    if (rst | a_valid | in_first | z_busy) begin
      z_link_thresh <= hold_live ? link_thresh : '0;
      z_new_run <= hold_new_run & hold_keep;
      z_masked <= {hold_cell1[CELL_MASKED_BIT], hold_cell0[CELL_MASKED_BIT]};
      z_energy[0] <= hold_cell0[CELL_E_LSB +: E_W];
      z_energy[1] <= hold_cell1[CELL_E_LSB +: E_W];
      z_xz[0] <= hold_cell0[CELL_XZ_LSB +: PROJ_W];
      z_xz[1] <= hold_cell1[CELL_XZ_LSB +: PROJ_W];
      z_yz[0] <= hold_cell0[CELL_YZ_LSB +: PROJ_W];
      z_yz[1] <= hold_cell1[CELL_YZ_LSB +: PROJ_W];
      z_z[0] <= hold_keep[0] ? lane_z[0] : '0;
      z_z[1] <= hold_keep[1] ? lane_z[1] : '0;
      z_window[0] <= hold_keep[0] ? lane_window[0] : '0;
      z_window[1] <= hold_keep[1] ? lane_window[1] : '0;
    end
  end

  // convert positions, four multipliers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    egc_position u_x (
      .projective (z_xz[lane]),
      .z          (z_z[lane]),
      .position   (x[lane])
    );

    egc_position u_y (
      .projective (z_yz[lane]),
      .z          (z_z[lane]),
      .position   (y[lane])
    );
  end

  // assemble the live beat
  always_comb begin
    live_next = '0;
    live_next[LIVE_FIRST_BIT] = z_first;
    live_next[LIVE_LAST_BIT] = z_last;
    live_next[LIVE_VALID_LSB +: 2] = z_keep;
    live_next[LIVE_LINK_THRESH_LSB +: E_W] = z_link_thresh;
    for (int lane = 0; lane < 2; lane++) begin
      live_next[LIVE_LANE_LSB + lane * LIVE_LANE_W + LANE_E_OFF +: E_W] = z_energy[lane];
      live_next[LIVE_LANE_LSB + lane * LIVE_LANE_W + LANE_X_OFF +: POS_W] = x[lane];
      live_next[LIVE_LANE_LSB + lane * LIVE_LANE_W + LANE_Y_OFF +: POS_W] = y[lane];
      live_next[LIVE_LANE_LSB + lane * LIVE_LANE_W + LANE_Z_OFF +: Z_W] = z_z[lane];
      live_next[LIVE_LANE_LSB + lane * LIVE_LANE_W + LANE_WINDOW_OFF +: WINDOW_W] = z_window[lane];
      live_next[LIVE_LANE_LSB + lane * LIVE_LANE_W + LANE_NEW_RUN_OFF] = z_new_run[lane];
      live_next[LIVE_LANE_LSB + lane * LIVE_LANE_W + LANE_MASKED_OFF] = z_masked[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | z_busy | live_busy)
      live <= live_next;
    if (rst) begin
      live[LIVE_FIRST_BIT] <= 1'b0;
      live[LIVE_LAST_BIT] <= 1'b0;
      live[LIVE_VALID_LSB +: 2] <= '0;
    end
  end

endmodule
