// Axis refit after each layer run

module egc_tile_pass1_fit
  import egc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   starting,
  input  logic [E_W-1:0]         next_energy,
  input  logic [Z_W-1:0]         next_z,
  input  logic                   start,
  input  logic                   linked,
  input  logic [E_W-1:0]         energy,
  input  logic [POS_W-1:0]       x,
  input  logic [POS_W-1:0]       y,
  input  logic [Z_W-1:0]         z,
  input  logic [1:0]             run,
  input  logic [2*ICPT_W+2*SLOPE_W-1:0] axis_now,
  output logic                   write,
  output logic [1:0]             write_run,
  output logic [2*ICPT_W+2*SLOPE_W-1:0] write_axis,
  output logic                   fitted,
  output logic                   held
);

  localparam int AXIS_W = 2 * ICPT_W + 2 * SLOPE_W;
  localparam int LAST_STEP = 26;

  logic [LAST_STEP:0]   step;
  logic [20:0]          s;
  logic [33:0]          sz;
  logic [46:0]          szz;
  logic [36:0]          sx;
  logic [49:0]          sxz;
  logic [36:0]          sy;
  logic [49:0]          syz;
  logic [83:0]          numerator;
  logic [65:0]          divisor;
  logic                 divisor_positive;

  logic [SLOPE_W-1:0]   dxdz_value;
  logic [ICPT_W-1:0]    x0_value;
  logic [SLOPE_W-1:0]   dydz_value;
  logic [ICPT_W-1:0]    y0_value;
  logic                 dxdz_ok;
  logic                 x0_ok;
  logic                 dydz_ok;
  logic                 y0_ok;
  logic [SLOPE_W-1:0]   dxdz_hold;
  logic [ICPT_W-1:0]    x0_hold;
  logic                 dxdz_hold_ok;
  logic                 x0_hold_ok;
  logic [SLOPE_W-1:0]   dydz_hold;
  logic                 dydz_hold_ok;
  logic                 slope_sign;
  logic [66:0]          slope_high;
  logic [2:0]           slope_low;
  logic                 intercept_sign;
  logic [66:0]          intercept_high;
  logic [15:0]          intercept_low;

  logic                 early_go;
  logic [1:0]           early_run;
  logic                 late_go;
  logic [1:0]           late_run;
  logic                 in_range;
  logic                 apply;
  logic [AXIS_W-1:0]    fresh_axis;

  // Every run follows one schedule, counted in steps from its start:
  //   0-5    products into the sums
  //   2-13   operands of the twelve det passes; each pass multiplies a step
  //          later and accumulates a step after that, giving D at 5, Nbx at 7,
  //          Nax at 10, Nby at 12 and Nay at 15
  //   8-25   the four divides, loaded at 8, 11, 13 and 16
  //   26     axis write
  // Runs start at least 12 steps apart, the length of the det passes. At that
  // spacing no register is written before the run ahead has read it.
  assign step[0] = start;

  always_ff @(posedge clk) begin
    if (rst)
      step[LAST_STEP:1] <= '0;
    else
      step[LAST_STEP:1] <= step[LAST_STEP-1:0];
  end

  egc_tile_pass1_sums u_sums (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .starting    (starting),
    .next_energy (next_energy),
    .next_z      (next_z),
    .step    (step[5:0]),
    .linked  (linked),
    .energy  (energy),
    .x       (x),
    .y       (y),
    .z       (z),
    .s       (s),
    .sz      (sz),
    .szz     (szz),
    .sx      (sx),
    .sxz     (sxz),
    .sy      (sy),
    .syz     (syz)
  );

  egc_tile_pass1_det u_det (
    .clk              (clk),
    .scan_en          (scan_en),
    .step             (step[15:2]),
    .s                (s),
    .sz               (sz),
    .szz              (szz),
    .sx               (sx),
    .sxz              (sxz),
    .sy               (sy),
    .syz              (syz),
    .numerator        (numerator),
    .divisor          (divisor),
    .divisor_positive (divisor_positive)
  );

  // Magnitudes of the numerators, shared by the divides of x and y. In an event
  // of at most 32 runs |Nbx| < 2^70, |Nax| < 2^83 and D < 2^66, which sets the
  // widths here and in the dividers; a larger malformed event gives garbage axes.
  egc_divider_operand #(.NUM_W(71), .LOW_W(3)) u_slope_operand (
    .numerator (numerator[70:0]),
    .sign      (slope_sign),
    .high      (slope_high),
    .low       (slope_low)
  );

  egc_divider_operand #(.NUM_W(84), .LOW_W(16)) u_intercept_operand (
    .numerator (numerator[83:0]),
    .sign      (intercept_sign),
    .high      (intercept_high),
    .low       (intercept_low)
  );

  // divide, each a cycle after its numerator is complete
  egc_divider #(.LOW_W(3), .Q_W(SLOPE_W), .D_W(66)) u_dxdz (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .prime    (step[7]),
    .load     (step[8]),
    .sign     (slope_sign),
    .high     (slope_high),
    .low      (slope_low),
    .divisor  (divisor),
    .value    (dxdz_value),
    .in_range (dxdz_ok)
  );

  egc_divider #(.LOW_W(16), .Q_W(ICPT_W), .D_W(66)) u_x0 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .prime    (step[10]),
    .load     (step[11]),
    .sign     (intercept_sign),
    .high     (intercept_high),
    .low      (intercept_low),
    .divisor  (divisor),
    .value    (x0_value),
    .in_range (x0_ok)
  );

  egc_divider #(.LOW_W(3), .Q_W(SLOPE_W), .D_W(66)) u_dydz (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .prime    (step[12]),
    .load     (step[13]),
    .sign     (slope_sign),
    .high     (slope_high),
    .low      (slope_low),
    .divisor  (divisor),
    .value    (dydz_value),
    .in_range (dydz_ok)
  );

  egc_divider #(.LOW_W(16), .Q_W(ICPT_W), .D_W(66)) u_y0 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .prime    (step[15]),
    .load     (step[16]),
    .sign     (intercept_sign),
    .high     (intercept_high),
    .low      (intercept_low),
    .divisor  (divisor),
    .value    (y0_value),
    .in_range (y0_ok)
  );

  // keep the results that the next run's divides overwrite before the write
  always_ff @(posedge clk) begin
    if (step[19]) begin
      dxdz_hold <= dxdz_value;
      dxdz_hold_ok <= dxdz_ok;
    end
    if (step[21]) begin
      x0_hold <= x0_value;
      x0_hold_ok <= x0_ok;
    end
    if (step[24]) begin
      dydz_hold <= dydz_value;
      dydz_hold_ok <= dydz_ok;
    end
  end

  // carry the fit decision and the run to the write
  always_ff @(posedge clk) begin
    if (step[6]) begin
      early_go <= linked & divisor_positive;
      early_run <= run;
    end
    if (step[16]) begin
      late_go <= early_go;
      late_run <= early_run;
    end
  end

  // write the new axis, or keep the previous one
  assign in_range = dxdz_hold_ok & x0_hold_ok & dydz_hold_ok & y0_ok;
  assign apply = late_go & in_range;
  assign fresh_axis = {dydz_hold, y0_value, dxdz_hold, x0_hold};
  assign write = step[LAST_STEP];
  assign write_run = late_run;
  assign write_axis = apply ? fresh_axis : axis_now;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fitted <= 1'b0;
      held <= 1'b0;
    end else if (write) begin
      fitted <= fitted | apply;
      held <= held | (late_go & ~in_range);
    end
  end

endmodule
