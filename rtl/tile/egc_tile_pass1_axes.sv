// Axis queue by run

module egc_tile_pass1_axes
  import egc_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               seed,
  input  logic [2*ICPT_W+2*SLOPE_W-1:0]      seed_axis,
  input  logic                               write,
  input  logic [1:0]                         write_run,
  input  logic [2*ICPT_W+2*SLOPE_W-1:0]      write_axis,
  output logic [4*(2*ICPT_W+2*SLOPE_W)-1:0]  slots,
  output logic [2*ICPT_W+2*SLOPE_W-1:0]      axis_now
);

  localparam int AXIS_W = 2 * ICPT_W + 2 * SLOPE_W;

  logic [3:0] slot_load;
  logic [3:0] slot_clk;
  logic       now_clk;

  // keep A(m) in slot m mod 4, and the seed line in all four at a seed
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic [AXIS_W-1:0] axis;

    assign slot_load[i] = seed | (write & (write_run == 2'(i)));

    egc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      axis <= seed ? seed_axis : write_axis;
    end

    assign slots[i*AXIS_W +: AXIS_W] = axis;
  end

  // keep the latest axis for holds and for the final axis
  egc_clock_gate u_now_gate (
    .clk         (clk),
    .enable      (seed | write),
    .test_enable (scan_en),
    .gated_clk   (now_clk)
  );

  always_ff @(posedge now_clk) begin
    axis_now <= seed ? seed_axis : write_axis;
  end

endmodule
