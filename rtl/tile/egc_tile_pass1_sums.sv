// Fit sums of the linked cells

module egc_tile_pass1_sums
  import egc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                clear,
  input  logic                starting,
  input  logic [E_W-1:0]      next_energy,
  input  logic [Z_W-1:0]      next_z,
  input  logic [5:0]          step,
  input  logic                linked,
  input  logic [E_W-1:0]      energy,
  input  logic [POS_W-1:0]    x,
  input  logic [POS_W-1:0]    y,
  input  logic [Z_W-1:0]      z,
  output logic [20:0]         s,
  output logic [33:0]         sz,
  output logic [46:0]         szz,
  output logic [36:0]         sx,
  output logic [49:0]         sxz,
  output logic [36:0]         sy,
  output logic [49:0]         syz
);

  localparam int EZ_W = E_W + Z_W;
  localparam int ACC_W = 50;

  logic [EZ_W-1:0]          ez;
  logic [EZ_W-1:0]          factor;
  logic signed [POS_W:0]    multiplier;
  logic signed [ACC_W-1:0]  addend;
  logic [EZ_W-1:0]          factor_next;
  logic signed [POS_W:0]    multiplier_next;
  logic signed [ACC_W-1:0]  addend_next;
  logic signed [ACC_W-1:0]  result;
  logic [5:0]               load;
  logic [5:0]               gated_clk;
  logic                     operand_clk;

  // Operands of each step are chosen a cycle ahead, the first ones from the run
  // entering the queue head, so the multiply-add starts from registers.
  always_comb begin
    if (starting)
      factor_next = EZ_W'(next_energy);
    else if (step[0])
      factor_next = result[EZ_W-1:0];
    else if (step[1] | step[3])
      factor_next = EZ_W'(energy);
    else
      factor_next = ez;

    if (starting)
      multiplier_next = $signed({4'b0000, next_z});
    else if (step[0])
      multiplier_next = $signed({4'b0000, z});
    else if (step[1] | step[2])
      multiplier_next = $signed({x[POS_W-1], x});
    else
      multiplier_next = $signed({y[POS_W-1], y});

    case (1'b1)
      step[0]: addend_next = $signed(ACC_W'(szz));
      step[1]: addend_next = ACC_W'($signed(sx));
      step[2]: addend_next = $signed(sxz);
      step[3]: addend_next = ACC_W'($signed(sy));
      step[4]: addend_next = $signed(syz);
      default: addend_next = '0;
    endcase
  end

  egc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (starting | (|step[4:0])),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    factor <= factor_next;
    multiplier <= multiplier_next;
    addend <= addend_next;
  end

  // multiply and add, one product a step
  assign result = $signed({1'b0, factor}) * multiplier + addend;

  // load each bank at its step, or clear it at a seed
  for (genvar i = 0; i < 6; i++) begin : g_gate
    assign load[i] = clear | (step[i] & linked);
    egc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[i])
    );
  end

  always_ff @(posedge gated_clk[0]) begin
    if (clear) begin
      ez <= '0;
      s <= '0;
    end else begin
      ez <= result[EZ_W-1:0];
      s <= s + 21'(energy);
    end
  end

  always_ff @(posedge gated_clk[1]) begin
    if (clear) begin
      sz <= '0;
      szz <= '0;
    end else begin
      sz <= sz + 34'(ez);
      szz <= result[46:0];
    end
  end

  always_ff @(posedge gated_clk[2]) begin
    if (clear)
      sx <= '0;
    else
      sx <= result[36:0];
  end

  always_ff @(posedge gated_clk[3]) begin
    if (clear)
      sxz <= '0;
    else
      sxz <= result[49:0];
  end

  always_ff @(posedge gated_clk[4]) begin
    if (clear)
      sy <= '0;
    else
      sy <= result[36:0];
  end

  always_ff @(posedge gated_clk[5]) begin
    if (clear)
      syz <= '0;
    else
      syz <= result[49:0];
  end

endmodule
