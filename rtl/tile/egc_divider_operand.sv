// Divider operand: magnitude of a signed numerator

module egc_divider_operand #(
  parameter int NUM_W = 71,
  parameter int LOW_W = 3
) (
  input  logic [NUM_W-1:0]         numerator,
  output logic                     sign,
  output logic [NUM_W-LOW_W-2:0]   high,
  output logic [LOW_W-1:0]         low
);

  localparam int HIGH_W = NUM_W - LOW_W - 1;

  logic [HIGH_W-1:0] high_inverted;
  logic [LOW_W-1:0]  low_bits;
  logic              carry;

  // negate the parts apart; the low part carries into the high part only when it is zero
  assign sign = numerator[NUM_W-1];
  assign low_bits = numerator[LOW_W-1:0];
  assign high_inverted = numerator[NUM_W-2:LOW_W] ^ {HIGH_W{sign}};
  assign carry = sign & (low_bits == '0);
  assign high = high_inverted + HIGH_W'(carry);
  assign low = sign ? (~low_bits + 1'b1) : low_bits;

endmodule
