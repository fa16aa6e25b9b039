// Four-state reset testbench

`timescale 1ns/1ps

module egc_reset_tb;

  import egc_pkg::*;

  localparam int CFG_RESET_CYCLES = 4;
  localparam int CORE_AFTER_CFG = 3;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_GIVE_UP = 64;
  localparam int QUIET_CYCLES = 1500;
  localparam int EVENT_CYCLES = 1500;
  localparam int BEAT_GAP = 15;
  localparam int MAX_REPORTS = 20;

  // the three-beat event of the findings run's F2 step, one layer a beat
  localparam logic [127:0] BEATS [3] = '{
    128'h00001f213660001e00001f21366004b0,
    128'h00001f213661001400001f2136610258,
    128'h00001f213662000f00001f213662012c
  };

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [1:0]   cell_valid = 2'b00;
  logic [127:0] cell_data = '0;
  logic         cell_first = 1'b0;
  logic         cell_last = 1'b0;
  logic         clus_valid;
  logic [127:0] clus_data;
  logic         clus_last;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'h00;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  egc_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_first (cell_first),
    .cell_last  (cell_last),
    .clus_valid (clus_valid),
    .clus_data  (clus_data),
    .clus_last  (clus_last),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clk_core at 1.12 GHz, clk_cfg at 100 MHz with an offset
  initial forever #0.446 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #5 clk_cfg = ~clk_cfg;
  end

  bit    checking = 1'b0;
  string phase = "reset";
  int    core_edges = 0;
  int    cycle = 0;
  int    unknowns = 0;
  int    words = 0;
  int    lasts = 0;
  int    first_known = -1;
  bit    core_first = 1'b0;
  int    registers_read = 0;
  int    registers_wrong = 0;

  task automatic unknown(input string what, input string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS)
      $error("[cycle %0d, %s] %s is unknown: %s", cycle, phase, what, value);
  endtask

  always @(posedge clk_core)
    core_edges++;

  // check the clk_core outputs in the middle of each cycle
  always @(negedge clk_core) begin
    if (first_known < 0 && !$isunknown({clus_valid, clus_last}))
      first_known = core_edges;
    if (checking) begin
      cycle++;
      if ($isunknown(clus_valid))
        unknown("clus_valid", $sformatf("%b", clus_valid));
      if ($isunknown(clus_last))
        unknown("clus_last", $sformatf("%b", clus_last));
      if (clus_valid !== 1'b1 && $isunknown(clus_data))
        unknown("clus_data while clus_valid is low", $sformatf("%h", clus_data));
      if (clus_valid === 1'b1) begin
        words++;
        lasts += clus_last === 1'b1;
        if ($isunknown(clus_data))
          unknown("clus_data of a word", $sformatf("%h", clus_data));
        $display("[cycle %0d, %s] word %h last %b", cycle, phase, clus_data, clus_last);
      end
    end
  end

  // Check the streams between the top and the tiles, and from tile to tile,
  // as well: the reset, the control bits, and the cells that those mark
  // valid. An unknown valid can be taken as 0 by an if further on and never
  // reach the ports.
  always @(negedge clk_core) begin
    if (checking) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < $size(dut.rst_chain, 2); column++) begin
          automatic string place = $sformatf("row %0d column %0d", row, column);
          automatic logic [LIVE_W-1:0]   live = dut.live_chain[row][column];
          automatic logic [REPLAY_W-1:0] replay = dut.replay_chain[row][column];
          automatic logic [CLUS_W-1:0]   clus = dut.clus_chain[row][column];
          if ($isunknown(dut.rst_chain[row][column]))
            unknown({"reset at ", place}, "x");
          if ($isunknown(clus[CLUS_TOKEN_BIT:CLUS_VALID_BIT]))
            unknown({"cluster valid and token at ", place}, $sformatf("%b", clus[CLUS_TOKEN_BIT:CLUS_VALID_BIT]));
          if ($isunknown(live[LIVE_SEED_VALID_BIT:0]))
            unknown({"live control at ", place}, $sformatf("%b", live[LIVE_SEED_VALID_BIT:0]));
          for (int lane = 0; lane < 2; lane++)
            if (live[LIVE_VALID_LSB + lane] === 1'b1 && $isunknown(live[LIVE_LANE_LSB + lane * LIVE_LANE_W +: LIVE_LANE_W]))
              unknown($sformatf("live lane %0d at %s", lane, place), $sformatf("%h", live[LIVE_LANE_LSB + lane * LIVE_LANE_W +: LIVE_LANE_W]));
          if ($isunknown(replay[REPLAY_CELL_LSB-1:0]))
            unknown({"replay control at ", place}, $sformatf("%b", replay[REPLAY_CELL_LSB-1:0]));
          for (int slot = 0; slot < 4; slot++)
            if (replay[REPLAY_VALID_LSB + slot] === 1'b1 && $isunknown(replay[REPLAY_CELL_LSB + slot * REPLAY_CELL_W +: REPLAY_CELL_W]))
              unknown($sformatf("replay cell %0d at %s", slot, place), $sformatf("%h", replay[REPLAY_CELL_LSB + slot * REPLAY_CELL_W +: REPLAY_CELL_W]));
        end
      end
    end
  end

  // The replay's row stage masks the cells of a row that the event never
  // wrote, whose SRAM words are unknown here. Check that stage's control too,
  // because an unknown split or mask can be taken as 0 by an if before it
  // reaches the streams.
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(dut.u_replay.row_valid))
        unknown("replay row_valid", $sformatf("%b", dut.u_replay.row_valid));
      else if (dut.u_replay.row_valid && $isunknown({dut.u_replay.row_first, dut.u_replay.row_end, dut.u_replay.row_split,
                                                      dut.u_replay.row_half, dut.u_replay.row_present, dut.u_replay.mask}))
        unknown("replay row control", $sformatf("first %b end %b split %b half %b present %b mask %b",
                dut.u_replay.row_first, dut.u_replay.row_end, dut.u_replay.row_split,
                dut.u_replay.row_half, dut.u_replay.row_present, dut.u_replay.mask));
      else if (dut.u_replay.row_valid && $isunknown(dut.u_replay.masked & dut.u_replay.mask))
        unknown("masked flag of a replayed cell", $sformatf("%b", dut.u_replay.masked));
    end
  end

  // check the clk_cfg outputs in the middle of each cycle
  always @(negedge clk_cfg) begin
    if (checking) begin
      if ($isunknown(cfg_ack))
        unknown("cfg_ack", $sformatf("%b", cfg_ack));
      if ($isunknown(cfg_rdata))
        unknown("cfg_rdata", $sformatf("%h", cfg_rdata));
    end
  end

  // reset values of the mapped registers
  function automatic logic [31:0] register_default(input logic [7:0] addr);
    case (addr[7:5])
      3'd0: case (addr)
              8'h01: return 32'd160;
              8'h02: return 32'd16;
              8'h03: return 32'd8;
              8'h04: return 32'd4;
              8'h05: return 32'd164;
              default: return 32'd0;
            endcase
      3'd1: return 32'd3200 + 32'd40 * addr[4:0];
      3'd2: return 32'd80;
      3'd3: return 32'd30;
      default: return 32'd256;
    endcase
  endfunction

  // one four-phase read on the register port
  task automatic read_register(input logic [7:0] addr, output logic [31:0] value, output bit done);
    int waited;
    value = 'x;
    done = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_GIVE_UP);
    cfg_we = 1'b0;
    cfg_addr = addr;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_GIVE_UP);
    if (cfg_ack !== 1'b1)
      return;
    value = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_addr = 8'h00;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_GIVE_UP);
    done = cfg_ack === 1'b0;
  endtask

  // read every mapped register and compare it with its reset value
  task automatic check_registers();
    logic [31:0] value;
    bit done;
    for (int addr = 0; addr < 256; addr++) begin
      if (!(addr <= 5 || addr >= 8'h20 && addr < 8'hc0))
        continue;
      read_register(8'(addr), value, done);
      registers_read++;
      if (!done || value !== register_default(8'(addr))) begin
        registers_wrong++;
        if (registers_wrong <= MAX_REPORTS)
          $error("[%s] register 0x%h reads %h (%s), its reset value is %h", phase, 8'(addr), value,
                 done ? "handshake complete" : "handshake hung", register_default(8'(addr)));
      end
    end
    $display("checked %0d registers through the port: %0d differ from their reset values",
             registers_read, registers_wrong);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk_core);
      cell_valid = 2'b00;
      cell_first = 1'b0;
      cell_last = 1'b0;
      cell_data = '0;
      if (cycle % 500 == 0)
        $display("[cycle %0d, %s] %0d unknown samples, %0d words", cycle, phase, unknowns, words);
    end
  endtask

  // release rst_core_n at clk_core edge 4, and rst_cfg_n after four clk_cfg
  // edges, while the request flop can still hold its start value
  task automatic release_core_first();
    realtime core_release, cfg_release;
    $display("reset: both resets low from time 0, rst_core_n to be released first");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        cfg_release = $realtime;
      end
    join
    $display("reset: rst_core_n released at %0t, rst_cfg_n at %0t, clus_valid and clus_last known from clk_core edge %0d",
             core_release, cfg_release, first_known);
  endtask

  initial begin
    realtime cfg_release;

    $timeformat(-9, 3, " ns", 0);
    core_first = $test$plusargs("core_first");

    // Turn the design's own assertions off until the reset is released, because
    // from a random start state they fire on registers that the reset has not
    // reached yet.
    $assertoff(0, dut);

    // Hold rst_core_n low from the start until rst_cfg_n has been low for four
    // clk_cfg cycles and three clk_core cycles more, or release it first.
    if (core_first) begin
      release_core_first();
    end else begin
      $display("reset: both resets low from time 0");
      repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
      @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      cfg_release = $realtime;
      repeat (CORE_AFTER_CFG) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      $display("reset: rst_cfg_n released at %0t, rst_core_n at %0t, clus_valid and clus_last known from clk_core edge %0d",
               cfg_release, $realtime, first_known);
    end
    checking = 1'b1;
    $asserton(0, dut);

    // every register at its reset value
    phase = "registers";
    check_registers();

    // quiet after reset, no event ever written
    phase = "quiet";
    idle(QUIET_CYCLES);

    // one small event, one layer a beat
    phase = "event";
    $display("[cycle %0d, %s] three beats of two cells", cycle, phase);
    foreach (BEATS[beat]) begin
      @(negedge clk_core);
      cell_valid = 2'b11;
      cell_first = beat == 0;
      cell_last = beat == 2;
      cell_data = BEATS[beat];
      if (beat < 2)
        idle(BEAT_GAP);
    end
    idle(EVENT_CYCLES - 2 * BEAT_GAP - 3);

    // verdict
    $display("checked %0d clk_core cycles: %0d unknown samples, %0d words, %0d with clus_last", cycle, unknowns, words, lasts);
    if (words == 0 || lasts != 1)
      $error("the event should return at least one word and exactly one clus_last");
    if (unknowns == 0 && words > 0 && lasts == 1 && registers_wrong == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
