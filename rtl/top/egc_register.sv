// Clock-gated configuration register

module egc_register #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // open the gate in reset too, to load the reset value
  egc_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= rst ? RESET : data;
  end

endmodule
