// Axis divider, two quotient bits a cycle

module egc_divider #(
  parameter int LOW_W = 3,
  parameter int Q_W = 18,
  parameter int D_W = 68
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             prime,
  input  logic             load,
  input  logic             sign,
  input  logic [D_W:0]     high,
  input  logic [LOW_W-1:0] low,
  input  logic [D_W-1:0]   divisor,
  output logic [Q_W-1:0]   value,
  output logic             in_range
);

  // Two extra quotient bits are formed. They are zero exactly when the quotient
  // is below 2^Q_W, so they serve as the range check.
  localparam int BITS_W = Q_W + 2;
  localparam int REM_W = D_W + 1;
  localparam int SUM_W = D_W + 2;
  localparam int CYCLES = BITS_W / 2;
  localparam int COUNT_W = $clog2(CYCLES + 1);

  logic [REM_W-1:0]   remainder;
  logic [BITS_W-1:0]  bits;
  logic [D_W-1:0]     divisor_held;
  logic               negative;
  logic [COUNT_W-1:0] count;
  logic               busy;

  logic [SUM_W-1:0]   divisor_wide;
  logic               first_subtract;
  logic [SUM_W-1:0]   first_in;
  logic [SUM_W-1:0]   first_addend;
  logic [SUM_W-1:0]   first_sum;
  logic               second_subtract;
  logic [SUM_W-1:0]   second_in;
  logic [SUM_W-1:0]   second_addend;
  logic [SUM_W-1:0]   second_sum;
  logic [Q_W-1:0]     magnitude;
  logic               overflow;

  logic               data_clk;
  logic               operand_clk;

  // take two non-restoring steps
  assign divisor_wide = {2'b00, divisor_held};
  assign first_subtract = ~remainder[REM_W-1];
  assign first_in = {remainder, bits[BITS_W-1]};
  assign first_addend = first_subtract ? ~divisor_wide : divisor_wide;
  assign first_sum = first_in + first_addend + SUM_W'(first_subtract);

  assign second_subtract = ~first_sum[SUM_W-1];
  assign second_in = {first_sum[REM_W-1:0], bits[BITS_W-2]};
  assign second_addend = second_subtract ? ~divisor_wide : divisor_wide;
  assign second_sum = second_in + second_addend + SUM_W'(second_subtract);

  // count the steps
  assign busy = (count != '0);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (load)
      count <= COUNT_W'(CYCLES);
    else if (busy)
      count <= count - 1'b1;
  end

  // Load high/4 as the first remainder and shift the two bits it drops in first,
  // so the first step compares high/2 with D. Dividend bits leave the top of
  // bits as quotient bits enter at the bottom.
  egc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load) begin
      remainder <= REM_W'(high >> 2);
      bits <= BITS_W'({high[1:0], low}) << (Q_W - LOW_W);
      negative <= sign;
    end else begin
      remainder <= second_sum[REM_W-1:0];
      bits <= {bits[BITS_W-3:0], ~first_sum[SUM_W-1], ~second_sum[SUM_W-1]};
    end
  end

  // Take the divisor a cycle before the load, so that no load select lies in
  // the adder path, and hold it for the whole division.
  egc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (prime),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor_held <= divisor;
  end

  // sign the result and check its range
  assign magnitude = bits[Q_W-1:0];
  assign overflow = |bits[BITS_W-1:Q_W];
  assign value = negative ? (~magnitude + 1'b1) : magnitude;
  assign in_range = ~overflow & (negative ? (~magnitude[Q_W-1] | (magnitude[Q_W-2:0] == '0)) : ~magnitude[Q_W-1]);

endmodule
