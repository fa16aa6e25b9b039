// Scan shift testbench

`timescale 1ns/1ps

module egc_scan_tb #(
  parameter int CHAINS = 2
);

  logic              clk_core = 1'b0;
  logic              clk_cfg = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  egc_top dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b0),
    .cell_valid (2'b00),
    .cell_data  (128'b0),
    .cell_first (1'b0),
    .cell_last  (1'b0),
    .clus_valid (),
    .clus_data  (),
    .clus_last  (),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'b0),
    .cfg_wdata  (32'b0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  egc_tile dut (
    .clk_core    (clk_core),
    .rst_west    (1'b0),
    .rst_east    (),
    .scan_en     (scan_en),
    .clus_west   ('0),
    .clus_east   (),
    .live_west   ('0),
    .live_east   (),
    .replay_west ('0),
    .replay_east (),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Both clocks run at 10 ns and in phase, as in the shift mode.
  always #5 clk_core = ~clk_core;
  always #5 clk_cfg = ~clk_cfg;

  int unsigned bound;
  int unsigned bits;
  int unsigned cycles;
  bit          sent [];
  bit          seen [];
  bit [31:0]   state [CHAINS];

  // next pattern bit of a chain, by xorshift
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // first delay and polarity at which the whole pattern leaves a chain
  function automatic bit find_copy(int chain, output int delay, output bit inverted);
    int base = chain * cycles;
    for (int d = 1; d <= bound; d++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int t = 0;
        while (t < bits && seen[base + d + t] == (sent[base + t] ^ flip[0]))
          t++;
        if (t == bits) begin
          delay = d;
          inverted = flip[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int  delay;
    bit  inverted;
    int  lost = 0;

    if (!$value$plusargs("bound=%d", bound) || !$value$plusargs("bits=%d", bits)) begin
      $display("SCAN FAIL: +bound and +bits are needed");
      $finish;
    end
    cycles = bound + bits;
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
    $display("shift: %0d chains, %0d cycles of 10 ns, pattern of %0d bits", CHAINS, cycles, bits);

    // Sample each scan_out and drive the next bit at the falling edge, so that a bit
    // driven at cycle n leaves a chain of L flops at cycle n + L.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain * cycles + n] = scan_out[chain];
        sent[chain * cycles + n] = next_bit(chain);
        scan_in[chain] = sent[chain * cycles + n];
      end
      if (n % 2000 == 1999)
        $display("shift: %0d of %0d cycles", n + 1, cycles);
    end

    // report each chain's length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (find_copy(chain, delay, inverted)) begin
        $display("chain %0d: length %0d inverted %0d", chain, delay, inverted);
      end else begin
        $display("chain %0d: lost", chain);
        lost++;
      end
    end
    $display("shift: done, %0d chains lost", lost);
    $finish;
  end

endmodule
