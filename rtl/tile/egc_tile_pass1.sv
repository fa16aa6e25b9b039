// Tile pass 1: shower following and axis refit

module egc_tile_pass1
  import egc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LIVE_W-1:0]   live,
  input  logic                seed_take,
  output logic                final_valid,
  output logic [ICPT_W-1:0]   final_x0,
  output logic [SLOPE_W-1:0]  final_dxdz,
  output logic [ICPT_W-1:0]   final_y0,
  output logic [SLOPE_W-1:0]  final_dydz,
  output logic [3:0]          final_seed,
  output logic                final_fitted,
  output logic                final_held
);

  localparam int AXIS_W = 2 * ICPT_W + 2 * SLOPE_W;

  // Cycles from the last beat on live to the cycle before final_valid. The last
  // run starts 3 cycles after the beat, can wait 12 more behind the run before
  // it, and its axis is written 26 cycles after its start.
  localparam int FINAL_DELAY = 42;

  logic                  seed;
  logic [AXIS_W-1:0]     seed_axis;
  logic [1:0]            event_ends;
  logic [4*AXIS_W-1:0]   slots;
  logic [AXIS_W-1:0]     axis_now;

  logic                  restart;
  logic [1:0]            new_run;
  logic [1:0]            candidate;
  logic [1:0]            seed_cell;
  logic [2*E_W-1:0]      energy;
  logic [2*POS_W-1:0]    x;
  logic [2*POS_W-1:0]    y;
  logic [2*Z_W-1:0]      z;
  logic [3:0]            run;
  logic [2:0]            run_end;

  logic                  starting;
  logic [E_W-1:0]        next_energy;
  logic [Z_W-1:0]        next_z;
  logic                  start;
  logic                  linked;
  logic [E_W-1:0]        link_energy;
  logic [POS_W-1:0]      link_x;
  logic [POS_W-1:0]      link_y;
  logic [Z_W-1:0]        link_z;
  logic [1:0]            link_run;

  logic                  write;
  logic [1:0]            write_run;
  logic [AXIS_W-1:0]     write_axis;
  logic                  fitted;
  logic                  held;

  logic [3:0]            seed_index;
  logic                  deferred;
  logic [FINAL_DELAY-1:0] pending;
  logic                  ending;
  logic                  emit;

  egc_tile_pass1_window u_window (
    .clk        (clk),
    .rst        (rst),
    .live       (live),
    .seed_take  (seed_take),
    .slots      (slots),
    .seed       (seed),
    .seed_axis  (seed_axis),
    .event_ends (event_ends),
    .restart    (restart),
    .new_run    (new_run),
    .candidate  (candidate),
    .seed_cell  (seed_cell),
    .energy     (energy),
    .x          (x),
    .y          (y),
    .z          (z),
    .run        (run),
    .run_end    (run_end)
  );

  egc_tile_pass1_link u_link (
    .clk         (clk),
    .rst         (rst),
    .restart     (restart),
    .new_run     (new_run),
    .candidate   (candidate),
    .seed_cell   (seed_cell),
    .energy      (energy),
    .x           (x),
    .y           (y),
    .z           (z),
    .run         (run),
    .run_end     (run_end),
    .starting    (starting),
    .next_energy (next_energy),
    .next_z      (next_z),
    .start       (start),
    .linked      (linked),
    .link_energy (link_energy),
    .link_x      (link_x),
    .link_y      (link_y),
    .link_z      (link_z),
    .link_run    (link_run)
  );

  egc_tile_pass1_fit u_fit (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear      (seed),
    .starting   (starting),
    .next_energy (next_energy),
    .next_z     (next_z),
    .start      (start),
    .linked     (linked),
    .energy     (link_energy),
    .x          (link_x),
    .y          (link_y),
    .z          (link_z),
    .run        (link_run),
    .axis_now   (axis_now),
    .write      (write),
    .write_run  (write_run),
    .write_axis (write_axis),
    .fitted     (fitted),
    .held       (held)
  );

  egc_tile_pass1_axes u_axes (
    .clk        (clk),
    .scan_en    (scan_en),
    .seed       (seed),
    .seed_axis  (seed_axis),
    .write      (write),
    .write_run  (write_run),
    .write_axis (write_axis),
    .slots      (slots),
    .axis_now   (axis_now)
  );

  always_ff @(posedge clk) begin
    if (seed)
      seed_index <= live[LIVE_SEED_INDEX_LSB +: 4];
  end

  // Pulse once per event end. An open event and a one-beat event can end in
  // the same beat; the second pulse then goes a cycle later.
  // shift the delay line only while it holds or takes a pulse
  assign ending = (|event_ends) | deferred;

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred <= 1'b0;
      pending <= '0;
    end else begin
      deferred <= (&event_ends) | (deferred & (|event_ends));
      if (ending | (|pending)) begin
        pending <= {pending[FINAL_DELAY-2:0], ending};
      end
    end
  end

  assign emit = pending[FINAL_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst)
      final_valid <= 1'b0;
    else
      final_valid <= emit;
  end

  // Hold the outputs at zero between pulses. They load only for a pulse and
  // the cycle after it, when final_valid is set.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_x0 <= '0;
      final_dxdz <= '0;
      final_y0 <= '0;
      final_dydz <= '0;
      final_seed <= '0;
      final_fitted <= 1'b0;
      final_held <= 1'b0;
    end else if (emit | final_valid) begin
      final_x0 <= emit ? axis_now[0 +: ICPT_W] : '0;
      final_dxdz <= emit ? axis_now[ICPT_W +: SLOPE_W] : '0;
      final_y0 <= emit ? axis_now[ICPT_W + SLOPE_W +: ICPT_W] : '0;
      final_dydz <= emit ? axis_now[2 * ICPT_W + SLOPE_W +: SLOPE_W] : '0;
      final_seed <= emit ? seed_index : '0;
      final_fitted <= emit & fitted;
      final_held <= emit & held;
    end
  end

endmodule
