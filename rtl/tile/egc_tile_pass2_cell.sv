// Pass 2 cylinder test of one cell

module egc_tile_pass2_cell
  import egc_pkg::*;
(
  input  logic                   clk,

  // cell of the replay beat and the axis intercepts, stage 0
  input  logic                   valid,
  input  logic                   slot,
  input  logic [E_W-1:0]         energy,
  input  logic [POS_W-1:0]       x,
  input  logic [POS_W-1:0]       y,
  input  logic [ICPT_W-1:0]      x0,
  input  logic [ICPT_W-1:0]      y0,

  // floor(slope z / 2^15) of each slot, stage 1
  input  logic [1:0][POS_W-1:0]  shift_x,
  input  logic [1:0][POS_W-1:0]  shift_y,

  // squared radius of each slot, stage 3
  input  logic [1:0][R2_W-1:0]   r2,

  // result, stage 4
  output logic                   in_cylinder,
  output logic                   slot_out,
  output logic [E_W-1:0]         energy_out
);

  localparam int RELATIVE_W = POS_W + 1;
  localparam int OFFSET_W = POS_W + 2;
  localparam int NEAR_W = 11;
  localparam int SQUARE_W = 2 * NEAR_W - 2;
  localparam int DISTANCE_W = SQUARE_W + 1;
  localparam logic signed [OFFSET_W-1:0] NEAR_MAX = 1023;

  logic signed [RELATIVE_W-1:0] relative_x;
  logic signed [RELATIVE_W-1:0] relative_y;

  logic                         valid_s1;
  logic                         slot_s1;
  logic [E_W-1:0]               energy_s1;
  logic signed [RELATIVE_W-1:0] relative_x_s1;
  logic signed [RELATIVE_W-1:0] relative_y_s1;

  logic signed [OFFSET_W-1:0]   offset_x;
  logic signed [OFFSET_W-1:0]   offset_y;
  logic                         near;

  logic                         near_s2;
  logic                         slot_s2;
  logic [E_W-1:0]               energy_s2;
  logic signed [NEAR_W-1:0]     dx_s2;
  logic signed [NEAR_W-1:0]     dy_s2;

  logic                         near_s3;
  logic                         slot_s3;
  logic [E_W-1:0]               energy_s3;
  logic [SQUARE_W-1:0]          square_x_s3;
  logic [SQUARE_W-1:0]          square_y_s3;
  logic [DISTANCE_W-1:0]        distance;

  // stage 1: position relative to the intercept, while the slot's shift is formed
  assign relative_x = RELATIVE_W'($signed(x)) - RELATIVE_W'($signed(x0));
  assign relative_y = RELATIVE_W'($signed(y)) - RELATIVE_W'($signed(y0));

  // Each stage loads only for a valid cell, and from stage 3 on only for a
  // near one, because every later use of its fields is qualified that way.
  always_ff @(posedge clk) begin
    valid_s1 <= valid;
    if (valid) begin
      slot_s1 <= slot;
      energy_s1 <= energy;
      relative_x_s1 <= relative_x;
      relative_y_s1 <= relative_y;
    end
  end

  // stage 2: offsets from the slot's centre and their range
  assign offset_x = OFFSET_W'(relative_x_s1) - OFFSET_W'($signed(shift_x[slot_s1]));
  assign offset_y = OFFSET_W'(relative_y_s1) - OFFSET_W'($signed(shift_y[slot_s1]));
  assign near = valid_s1
             && (offset_x >= -NEAR_MAX) && (offset_x <= NEAR_MAX)
             && (offset_y >= -NEAR_MAX) && (offset_y <= NEAR_MAX);

  always_ff @(posedge clk) begin
    near_s2 <= near;
    if (valid_s1) begin
      slot_s2 <= slot_s1;
      energy_s2 <= energy_s1;
      dx_s2 <= offset_x[NEAR_W-1:0];
      dy_s2 <= offset_y[NEAR_W-1:0];
    end
  end

  // Stage 3: squares. They fit 20 bits only while the cell is near, and a far
  // offset can wrap to a small square, so near gates the compare below.
  always_ff @(posedge clk) begin
    near_s3 <= near_s2;
    if (near_s2) begin
      slot_s3 <= slot_s2;
      energy_s3 <= energy_s2;
      square_x_s3 <= dx_s2 * dx_s2;
      square_y_s3 <= dy_s2 * dy_s2;
    end
  end

  // stage 4: compare with the slot's radius, edge included
  assign distance = DISTANCE_W'(square_x_s3) + DISTANCE_W'(square_y_s3);

  always_ff @(posedge clk) begin
    in_cylinder <= near_s3 && (distance <= DISTANCE_W'(r2[slot_s3]));
    if (near_s3) begin
      slot_out <= slot_s3;
      energy_out <= energy_s3;
    end
  end

endmodule
