// Run tracking and link window

module egc_tile_pass1_window
  import egc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [LIVE_W-1:0]                 live,
  input  logic                              seed_take,
  input  logic [4*(2*ICPT_W+2*SLOPE_W)-1:0] slots,
  output logic                              seed,
  output logic [2*ICPT_W+2*SLOPE_W-1:0]     seed_axis,
  output logic [1:0]                        event_ends,
  // lanes and run ends one stage later
  output logic                              restart,
  output logic [1:0]                        new_run,
  output logic [1:0]                        candidate,
  output logic [1:0]                        seed_cell,
  output logic [2*E_W-1:0]                  energy,
  output logic [2*POS_W-1:0]                x,
  output logic [2*POS_W-1:0]                y,
  output logic [2*Z_W-1:0]                  z,
  output logic [3:0]                        run,
  output logic [2:0]                        run_end
);

  localparam int AXIS_W = 2 * ICPT_W + 2 * SLOPE_W;
  localparam int PRODUCT_W = SLOPE_W + Z_W;
  localparam int CENTRE_W = POS_W + 1;
  localparam int OFFSET_W = POS_W + 2;

  // beat fields
  logic                 first;
  logic                 last;
  logic [1:0]           valid;
  logic                 seed_lane;
  logic [PROJ_W-1:0]    seed_xz;
  logic [PROJ_W-1:0]    seed_yz;
  logic [E_W-1:0]       link_thresh;
  logic [E_W-1:0]       lane_energy [2];
  logic [POS_W-1:0]     lane_x [2];
  logic [POS_W-1:0]     lane_y [2];
  logic [Z_W-1:0]       lane_z [2];
  logic [WINDOW_W-1:0]  lane_window [2];
  logic [1:0]           lane_new_run;
  logic [1:0]           lane_masked;

  // run state of the event
  logic                 active;
  logic                 past_seed_run;
  logic [1:0]           run_index;

  logic                 continuing;
  logic                 close_before;
  logic [1:0]           starts;
  logic [1:0]           lane_run [2];
  logic [1:0]           tracked;
  logic [1:0]           past;
  logic [1:0]           eligible;
  logic                 bypass;
  logic [1:0]           window_slot;
  logic [AXIS_W-1:0]    window_axis;
  logic [Z_W-1:0]       centre_z;
  logic signed [PRODUCT_W-1:0] product_x;
  logic signed [PRODUCT_W-1:0] product_y;

  // stage one registers
  logic                 s1_restart;
  logic [1:0]           s1_new_run;
  logic [1:0]           s1_eligible;
  logic [1:0]           s1_seed;
  logic [2:0]           s1_run_end;
  logic [E_W-1:0]       s1_energy [2];
  logic [POS_W-1:0]     s1_x [2];
  logic [POS_W-1:0]     s1_y [2];
  logic [Z_W-1:0]       s1_z [2];
  logic [WINDOW_W-1:0]  s1_window [2];
  logic [1:0]           s1_run [2];
  logic signed [PRODUCT_W-1:0] s1_product_x;
  logic signed [PRODUCT_W-1:0] s1_product_y;
  logic signed [ICPT_W-1:0]    s1_x0;
  logic signed [ICPT_W-1:0]    s1_y0;

  logic signed [CENTRE_W-1:0]  fresh_xc;
  logic signed [CENTRE_W-1:0]  fresh_yc;
  logic signed [CENTRE_W-1:0]  run_xc;
  logic signed [CENTRE_W-1:0]  run_yc;
  logic signed [CENTRE_W-1:0]  lane_xc [2];
  logic signed [CENTRE_W-1:0]  lane_yc [2];
  logic signed [OFFSET_W-1:0]  dx [2];
  logic signed [OFFSET_W-1:0]  dy [2];
  logic signed [OFFSET_W-1:0]  limit [2];
  logic [1:0]                  in_window;

  // decode the beat
  assign first = live[LIVE_FIRST_BIT];
  assign last = live[LIVE_LAST_BIT];
  assign valid = live[LIVE_VALID_LSB +: 2];
  assign seed_lane = live[LIVE_SEED_LANE_BIT];
  assign seed_xz = live[LIVE_SEED_XZ_LSB +: PROJ_W];
  assign seed_yz = live[LIVE_SEED_YZ_LSB +: PROJ_W];
  assign link_thresh = live[LIVE_LINK_THRESH_LSB +: E_W];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_energy[j] = live[LIVE_LANE_LSB + j * LIVE_LANE_W + LANE_E_OFF +: E_W];
      lane_x[j] = live[LIVE_LANE_LSB + j * LIVE_LANE_W + LANE_X_OFF +: POS_W];
      lane_y[j] = live[LIVE_LANE_LSB + j * LIVE_LANE_W + LANE_Y_OFF +: POS_W];
      lane_z[j] = live[LIVE_LANE_LSB + j * LIVE_LANE_W + LANE_Z_OFF +: Z_W];
      lane_window[j] = live[LIVE_LANE_LSB + j * LIVE_LANE_W + LANE_WINDOW_OFF +: WINDOW_W];
      lane_new_run[j] = live[LIVE_LANE_LSB + j * LIVE_LANE_W + LANE_NEW_RUN_OFF];
      lane_masked[j] = live[LIVE_LANE_LSB + j * LIVE_LANE_W + LANE_MASKED_OFF];
    end
  end

  // place each lane relative to the seed's run
  assign continuing = active & ~first;
  assign close_before = active & first;
  assign seed = seed_take & ~continuing;
  assign starts = valid & lane_new_run;

  assign lane_run[0] = seed ? 2'd0 : run_index + 2'(starts[0]);
  assign lane_run[1] = (seed & seed_lane) ? 2'd0 : lane_run[0] + 2'(starts[1]);

  assign tracked[0] = continuing | (seed & ~seed_lane);
  assign tracked[1] = continuing | seed;
  assign past[0] = continuing & (past_seed_run | starts[0]);
  assign past[1] = tracked[0] & (past[0] | starts[1]);

  always_comb begin
    for (int j = 0; j < 2; j++)
      eligible[j] = past[j] & valid[j] & ~lane_masked[j] & (lane_energy[j] > link_thresh);
  end

  // An open event and a one-beat event can end in the same beat.
  assign event_ends[0] = close_before;
  assign event_ends[1] = last & tracked[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      past_seed_run <= 1'b0;
      run_index <= '0;
    end else begin
      active <= (continuing | seed) & ~last;
      past_seed_run <= past[1];
      run_index <= lane_run[1];
    end
  end

  // form the seed line from the tag
  assign seed_axis = {seed_yz, 4'b0000, ICPT_W'(0), seed_xz, 4'b0000, ICPT_W'(0)};

  // multiply the window axis of a new run by its z
  assign bypass = seed & ~seed_lane & starts[1];
  assign window_slot = run_index + 2'd2;
  assign window_axis = bypass ? seed_axis : slots[window_slot * AXIS_W +: AXIS_W];
  assign centre_z = starts[0] ? lane_z[0] : lane_z[1];
  assign product_x = $signed(window_axis[ICPT_W +: SLOPE_W]) * $signed({1'b0, centre_z});
  assign product_y = $signed(window_axis[2 * ICPT_W + SLOPE_W +: SLOPE_W]) * $signed({1'b0, centre_z});

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_restart <= 1'b0;
      s1_new_run <= '0;
      s1_eligible <= '0;
      s1_seed <= '0;
      s1_run_end <= '0;
    end else begin
      s1_restart <= first;
      s1_new_run <= starts;
      s1_eligible <= eligible;
      s1_seed <= {seed & seed_lane, seed & ~seed_lane};
      s1_run_end <= {event_ends[1], tracked[0] & starts[1], close_before | (continuing & starts[0])};
    end
  end

  // Lane fields and the window centre load only while the seed is followed,
  // because every cell that can be linked comes from such a beat.
  always_ff @(posedge clk) begin
    s1_run <= lane_run;
    if (tracked[1]) begin
      s1_energy <= lane_energy;
      s1_x <= lane_x;
      s1_y <= lane_y;
      s1_z <= lane_z;
      s1_window <= lane_window;
      s1_product_x <= product_x;
      s1_product_y <= product_y;
      s1_x0 <= window_axis[0 +: ICPT_W];
      s1_y0 <= window_axis[ICPT_W + SLOPE_W +: ICPT_W];
    end
  end

  // Form the centre once per run, from its first cell, and reuse it for the
  // later cells. Two runs that start in one beat share a centre; such a beat
  // breaks the 16-cycle rule.
  assign fresh_xc = CENTRE_W'(s1_x0) + CENTRE_W'(s1_product_x >>> 15);
  assign fresh_yc = CENTRE_W'(s1_y0) + CENTRE_W'(s1_product_y >>> 15);

  always_ff @(posedge clk) begin
    if (|s1_new_run) begin
      run_xc <= fresh_xc;
      run_yc <= fresh_yc;
    end
  end

  assign lane_xc[0] = s1_new_run[0] ? fresh_xc : run_xc;
  assign lane_yc[0] = s1_new_run[0] ? fresh_yc : run_yc;
  assign lane_xc[1] = (|s1_new_run) ? fresh_xc : run_xc;
  assign lane_yc[1] = (|s1_new_run) ? fresh_yc : run_yc;

  // test the square window
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      dx[j] = OFFSET_W'($signed(s1_x[j])) - OFFSET_W'(lane_xc[j]);
      dy[j] = OFFSET_W'($signed(s1_y[j])) - OFFSET_W'(lane_yc[j]);
      limit[j] = $signed(OFFSET_W'(s1_window[j]));
      in_window[j] = (dx[j] <= limit[j]) & (dx[j] >= -limit[j]) & (dy[j] <= limit[j]) & (dy[j] >= -limit[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
      new_run <= '0;
      candidate <= '0;
      seed_cell <= '0;
      run_end <= '0;
    end else begin
      restart <= s1_restart;
      new_run <= s1_new_run;
      candidate <= s1_eligible & in_window;
      seed_cell <= s1_seed;
      run_end <= s1_run_end;
    end
  end

  // The link reads these fields only for a candidate or the seed cell.
  always_ff @(posedge clk) begin
    if ((|s1_eligible) | (|s1_seed)) begin
      energy <= {s1_energy[1], s1_energy[0]};
      x <= {s1_x[1], s1_x[0]};
      y <= {s1_y[1], s1_y[0]};
      z <= {s1_z[1], s1_z[0]};
    end
    run <= {s1_run[1], s1_run[0]};
  end

endmodule
