// Linked cell of each run and the run queue

module egc_tile_pass1_link
  import egc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               restart,
  input  logic [1:0]         new_run,
  input  logic [1:0]         candidate,
  input  logic [1:0]         seed_cell,
  input  logic [2*E_W-1:0]   energy,
  input  logic [2*POS_W-1:0] x,
  input  logic [2*POS_W-1:0] y,
  input  logic [2*Z_W-1:0]   z,
  input  logic [3:0]         run,
  input  logic [2:0]         run_end,
  output logic               starting,
  output logic [E_W-1:0]     next_energy,
  output logic [Z_W-1:0]     next_z,
  output logic               start,
  output logic               linked,
  output logic [E_W-1:0]     link_energy,
  output logic [POS_W-1:0]   link_x,
  output logic [POS_W-1:0]   link_y,
  output logic [Z_W-1:0]     link_z,
  output logic [1:0]         link_run
);

  // The engine takes at most one run every 12 cycles.
  localparam int SPACING = 12;

  typedef struct packed {
    logic             linked;
    logic [E_W-1:0]   energy;
    logic [POS_W-1:0] x;
    logic [POS_W-1:0] y;
    logic [Z_W-1:0]   z;
    logic [1:0]       run;
  } cell_t;

  cell_t       best;
  cell_t       lane [2];
  cell_t       base [2];
  cell_t       after [2];
  logic [1:0]  replace;
  cell_t       ended [3];
  cell_t       earliest;
  logic [1:0]  end_count;

  cell_t       head;
  cell_t       head_next;
  logic        waiting_valid;
  logic [3:0]  gap;
  logic        can_start;
  logic        take_waiting;
  logic        take_new;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane[j].linked = 1'b1;
      lane[j].energy = energy[j * E_W +: E_W];
      lane[j].x = x[j * POS_W +: POS_W];
      lane[j].y = y[j * POS_W +: POS_W];
      lane[j].z = z[j * Z_W +: Z_W];
      lane[j].run = run[j * 2 +: 2];
    end
  end

  // keep the best cell of the run; the earlier cell wins a tie, and the seed is the seed run's
  always_comb begin
    base[0] = best;
    if (restart | new_run[0])
      base[0].linked = 1'b0;
    replace[0] = seed_cell[0] | (candidate[0] & (~base[0].linked | (lane[0].energy > base[0].energy)));
    after[0] = replace[0] ? lane[0] : base[0];

    base[1] = after[0];
    if (new_run[1])
      base[1].linked = 1'b0;
    replace[1] = seed_cell[1] | (candidate[1] & (~base[1].linked | (lane[1].energy > base[1].energy)));
    after[1] = replace[1] ? lane[1] : base[1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      best.linked <= 1'b0;
    else
      best.linked <= after[1].linked;
  end

  // The cell fields change only when a lane replaces them, which needs a
  // candidate or the seed.
  always_ff @(posedge clk) begin
    if ((|candidate) | (|seed_cell)) begin
      best.energy <= after[1].energy;
      best.x <= after[1].x;
      best.y <= after[1].y;
      best.z <= after[1].z;
    end
    best.run <= lane[1].run;
  end

  // collect the runs that end before lane 0, between the lanes and at the last beat
  always_comb begin
    ended[0] = best;
    ended[1] = after[0];
    ended[1].run = lane[0].run;
    ended[2] = after[1];
    ended[2].run = lane[1].run;

    if (run_end[0])
      earliest = ended[0];
    else if (run_end[1])
      earliest = ended[1];
    else
      earliest = ended[2];

    end_count = 2'(run_end[0]) + 2'(run_end[1]) + 2'(run_end[2]);
  end

  // Queue of one. In a well-formed event only the last run can find the engine
  // busy, and the best register still holds it, so the waiting run is taken from
  // there. In a malformed stream a waiting run may be replaced or lost.
  assign can_start = (gap >= 4'(SPACING));
  assign take_waiting = can_start & waiting_valid;
  assign take_new = can_start & ~waiting_valid & (end_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      waiting_valid <= 1'b0;
      gap <= 4'hf;
    end else begin
      start <= take_waiting | take_new;
      if (take_waiting | take_new)
        gap <= 4'd1;
      else if (gap != 4'hf)
        gap <= gap + 4'd1;
      if (take_waiting)
        waiting_valid <= (end_count != 2'd0);
      else if (take_new)
        waiting_valid <= (end_count >= 2'd2);
      else if (end_count != 2'd0)
        waiting_valid <= 1'b1;
    end
  end

  assign starting = take_waiting | take_new;
  assign head_next = take_waiting ? best : earliest;
  assign next_energy = head_next.energy;
  assign next_z = head_next.z;

  always_ff @(posedge clk) begin
    if (starting)
      head <= head_next;
  end

  assign linked = head.linked;
  assign link_energy = head.energy;
  assign link_x = head.x;
  assign link_y = head.y;
  assign link_z = head.z;
  assign link_run = head.run;

endmodule
