// Determinant and numerators of the fit

module egc_tile_pass1_det (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [15:2]        step,
  input  logic [20:0]        s,
  input  logic [33:0]        sz,
  input  logic [46:0]        szz,
  input  logic [36:0]        sx,
  input  logic [49:0]        sxz,
  input  logic [36:0]        sy,
  input  logic [49:0]        syz,
  output logic [83:0]        numerator,
  output logic [65:0]        divisor,
  output logic               divisor_positive
);

  localparam int NARROW_W = 34;
  localparam int WIDE_W = 50;
  localparam int ACC_W = 84;

  logic [NARROW_W-1:0]      narrow;
  logic signed [WIDE_W-1:0] wide;
  logic [NARROW_W-1:0]      narrow_held;
  logic signed [WIDE_W-1:0] wide_held;
  logic                     operand_clk;
  logic signed [ACC_W-1:0]  part;
  logic                     first_active;
  logic                     second_active;
  logic                     restart;
  logic                     negate;
  logic                     shift;
  logic [ACC_W-1:0]         product;
  logic [ACC_W-1:0]         addend;
  logic [ACC_W-1:0]         base;
  logic [ACC_W-1:0]         total;
  logic                     product_clk;
  logic                     total_clk;
  logic                     divisor_clk;

  // choose the operands a cycle ahead, so that the multiply starts from registers
  always_comb begin
    case (1'b1)
      step[2], step[4], step[9]: narrow = NARROW_W'(s);
      step[7], step[12]: narrow = szz[33:0];
      step[8], step[13]: narrow = NARROW_W'(szz[46:34]);
      default: narrow = sz;
    endcase

    case (1'b1)
      step[2]: wide = $signed(WIDE_W'(szz));
      step[3]: wide = $signed(WIDE_W'(sz));
      step[4], step[6]: wide = WIDE_W'($signed(sxz));
      step[9], step[11]: wide = WIDE_W'($signed(syz));
      step[10], step[12], step[13]: wide = WIDE_W'($signed(sy));
      default: wide = WIDE_W'($signed(sx));
    endcase
  end

  egc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (|step[13:2]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    narrow_held <= narrow;
    wide_held <= wide;
  end

  // multiply
  assign first_active = |step[14:3];

  egc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (first_active),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    part <= wide_held * $signed({1'b0, narrow_held});
  end

  // accumulate D, Nbx, Nax, Nby and Nay in turn
  assign second_active = |step[15:4];
  assign restart = step[4] | step[6] | step[8] | step[11] | step[13];
  assign negate = step[5] | step[7] | step[8] | step[12] | step[13];
  assign shift = step[10] | step[15];

  always_comb begin
    product = shift ? (part << 34) : part;
    addend = product ^ {ACC_W{negate}};
    base = restart ? '0 : numerator;
    total = base + addend + ACC_W'(negate);
  end

  egc_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (second_active),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    numerator <= total;
  end

  // keep D for the divider loads
  egc_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= total[65:0];
    divisor_positive <= ~total[ACC_W-1] & (total != '0);
  end

endmodule
