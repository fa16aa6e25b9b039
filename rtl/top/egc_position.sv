// Projective to plane position

module egc_position
  import egc_pkg::*;
(
  input  logic [PROJ_W-1:0] projective,
  input  logic [Z_W-1:0]    z,
  output logic [POS_W-1:0]  position
);

  logic signed [PROJ_W+Z_W:0] product;

  // scale by z and drop 11 fraction bits toward minus infinity
  assign product = $signed(projective) * $signed({1'b0, z});
  assign position = product[POS_W+10:11];

endmodule
