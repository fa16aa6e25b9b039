// Clusterer top-level testbench

`timescale 1ns/1ps

module egc_tb;

  // limits
  localparam int RESET_WINDOW = 24;
  localparam int DRAIN_LIMIT = 4000;
  localparam int QUIET_CYCLES = 1500;
  localparam int LATENCY_LIMIT = 1120;
  localparam int CFG_GIVE_UP = 64;
  localparam int MAX_ERRORS = 10;

  // clk_cfg cycles of the reset order records, as in the model
  localparam int REQUEST_HOLD = 3;
  localparam int CFG_RESET_HOLD = 4;

  // defined fields: sequence and flags 115:112 of a malformed word, and
  // sequence, every flag and the seed index of a config_changed word
  localparam logic [127:0] MASK_MALFORMED = {12'b0, 4'hf, 8'hff, 104'b0};
  localparam logic [127:0] MASK_CHANGED = {10'b0, 6'h3f, 8'hff, 4'hf, 100'b0};
  localparam int MALFORMED_BIT = 113;
  localparam int CHANGED_BIT = 114;

  // record kinds
  typedef enum int {REC_B, REC_I, REC_W, REC_R, REC_RA, REC_WB, REC_D, REC_X_CORE, REC_X_CFG, REC_XO, REC_XR,
                    REC_XC, REC_T} record_t;

  // pins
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

  int cfg_errors;
  int slowest_ack;
  int slowest_drop;

  egc_tb_cfg_check u_cfg_check (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .rst_core_n   (rst_core_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .errors       (cfg_errors),
    .slowest_ack  (slowest_ack),
    .slowest_drop (slowest_drop)
  );

  // run state
  string test_name = "";
  string step = "(reset)";
  int errors = 0;
  bit finished = 1'b0;
  bit records_loaded = 1'b0;
  event never_event;
  real period_ns = 0.89285;

  // stimulus records
  record_t rec_kind[$];
  logic [127:0] rec_data[$];
  int unsigned rec_a[$];
  int unsigned rec_b[$];
  int unsigned rec_c[$];
  string rec_text[$];
  int rec_line[$];

  // expected words; an X marker stands for a core reset
  logic [127:0] exp_word[$];
  bit exp_last[$];
  bit exp_mark[$];
  int exp_line[$];
  int exp_index = 0;

  // core side monitor state
  int cycle = 0;
  int core_edge = -1;
  bit outputs_live = 1'b0;
  int window_end[$];
  int opened_since_reset = 0;
  int lasts_since_reset = 0;
  int last_word_cycle = 0;
  bit event_on_east = 1'b0;
  int words_in_event = 0;

  // events opened at the west pins, oldest first
  int first_beat_cycle[$];
  string first_beat_step[$];

  // workload figures
  int last_word_cycles[$];
  int worst_latency = 0;
  int most_words = 0;
  int fewest_cells = -1;
  int cells_in_event = 0;
  bit counting_cells = 1'b0;

  // register port driver state
  int cfg_edge = -1;
  bit cfg_ack_low = 1'b0;
  int cfg_reset_count = 0;
  bit cfg_busy = 1'b0;
  bit wb_pending = 1'b0;
  logic [7:0] wb_addr = 8'h00;
  logic [31:0] wb_data = 32'h0;

  string fields[$];

  // make the clocks
  initial begin
    int half_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.89285;
    half_ps = $rtoi(period_ns * 500.0 + 0.5);
    forever #(half_ps * 1ps) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #5 clk_cfg = ~clk_cfg;
  end

  // count errors, give the verdict
  task automatic fail(input string text);
    errors = errors + 1;
    $display("[cycle %0d] ERROR in step %s: %s", cycle, step, text);
    if (errors + cfg_errors >= MAX_ERRORS)
      finish_run();
  endtask

  // Stop the calling process after $finish, so nothing prints after the verdict.
  task automatic finish_run();
    if (finished)
      @(never_event);
    finished = 1'b1;
    if (errors == 0 && cfg_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (%0d on the register port) in test %s",
               errors + cfg_errors, cfg_errors, test_name);
      $error("egc_tb: test %s failed", test_name);
    end
    $finish;
    @(never_event);
  endtask

  always @(cfg_errors)
    if (cfg_errors > 0) begin
      $display("[cycle %0d] register port error in step %s", cycle, step);
      if (errors + cfg_errors >= MAX_ERRORS)
        finish_run();
    end

  // split and convert text
  function automatic string trim_end(input string line);
    int n;
    n = line.len();
    while (n > 0 && (line[n-1] == "\n" || line[n-1] == "\r" || line[n-1] == " "))
      n = n - 1;
    if (n == 0)
      return "";
    return line.substr(0, n - 1);
  endfunction

  // Split on single spaces; an empty field means a bad separator.
  function automatic bit split_fields(input string line);
    int start;
    start = 0;
    fields.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " ") begin
        if (i == start)
          return 1'b0;
        fields.push_back(line.substr(start, i - 1));
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit parse_hex(input string text, input int max_digits, output logic [127:0] value);
    byte ch;
    logic [3:0] digit;
    value = '0;
    if (text.len() == 0 || text.len() > max_digits)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      ch = text[i];
      if (ch >= "0" && ch <= "9")
        digit = 4'(ch - "0");
      else if (ch >= "a" && ch <= "f")
        digit = 4'(ch - "a" + 10);
      else if (ch >= "A" && ch <= "F")
        digit = 4'(ch - "A" + 10);
      else
        return 1'b0;
      value = {value[123:0], digit};
    end
    return 1'b1;
  endfunction

  // parse one stimulus record
  function automatic bit parse_record(input string line, input int line_number);
    logic [127:0] v0, v1, v2, v3;
    string kind;
    bit ok;
    if (!split_fields(line))
      return 1'b0;
    kind = fields[0];
    v0 = '0; v1 = '0; v2 = '0; v3 = '0;
    ok = 1'b0;
    if (kind == "B" && fields.size() == 5) begin
      ok = parse_hex(fields[1], 1, v0) && parse_hex(fields[2], 1, v1) && parse_hex(fields[3], 1, v2)
           && fields[4].len() == 32 && parse_hex(fields[4], 32, v3)
           && v0 <= 3 && v1 <= 1 && v2 <= 1;
      rec_kind.push_back(REC_B);
    end else if ((kind == "I" || kind == "D") && fields.size() == 2) begin
      ok = parse_hex(fields[1], 8, v0);
      rec_kind.push_back(kind == "I" ? REC_I : REC_D);
    end else if ((kind == "W" || kind == "R" || kind == "WB" || kind == "XR" || kind == "XC") && fields.size() == 3) begin
      ok = parse_hex(fields[1], 2, v0) && parse_hex(fields[2], 8, v1);
      rec_kind.push_back(kind == "W" ? REC_W : kind == "R" ? REC_R : kind == "WB" ? REC_WB
                         : kind == "XR" ? REC_XR : REC_XC);
    end else if ((kind == "RA" || kind == "XO") && fields.size() == 4) begin
      ok = parse_hex(fields[1], 2, v0) && parse_hex(fields[2], 8, v1) && parse_hex(fields[3], 8, v2);
      rec_kind.push_back(kind == "RA" ? REC_RA : REC_XO);
    end else if (kind == "X" && fields.size() == 3 && (fields[1] == "core" || fields[1] == "cfg")) begin
      ok = parse_hex(fields[2], 8, v0);
      rec_kind.push_back(fields[1] == "core" ? REC_X_CORE : REC_X_CFG);
    end else if (kind == "T" && fields.size() >= 2) begin
      ok = 1'b1;
      rec_kind.push_back(REC_T);
    end else begin
      return 1'b0;
    end
    rec_a.push_back(v0[31:0]);
    rec_b.push_back(v1[31:0]);
    rec_c.push_back(v2[31:0]);
    rec_data.push_back(v3);
    rec_text.push_back(kind == "T" ? line.substr(2, line.len() - 1) : "");
    rec_line.push_back(line_number);
    return ok;
  endfunction

  function automatic bit parse_expected(input string line, input int line_number);
    logic [127:0] word, last;
    if (line == "X") begin
      exp_word.push_back('0);
      exp_last.push_back(1'b0);
      exp_mark.push_back(1'b1);
      exp_line.push_back(line_number);
      return 1'b1;
    end
    if (!split_fields(line) || fields.size() != 2 || fields[0].len() != 32)
      return 1'b0;
    if (!parse_hex(fields[0], 32, word) || !parse_hex(fields[1], 1, last) || last > 1)
      return 1'b0;
    exp_word.push_back(word);
    exp_last.push_back(last[0]);
    exp_mark.push_back(1'b0);
    exp_line.push_back(line_number);
    return 1'b1;
  endfunction

  // read a case file (kind 0 stimulus, 1 expected words)
  task automatic load_file(input string path, input int kind);
    int fd, line_number, bad;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("can't open %s", path));
      return;
    end
    line_number = 0;
    bad = 0;
    while ($fgets(line, fd) != 0) begin
      line_number = line_number + 1;
      line = trim_end(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (kind == 0 ? !parse_record(line, line_number) : !parse_expected(line, line_number)) begin
        bad = bad + 1;
        if (bad <= 5)
          $display("%s:%0d: can't parse '%s'", path, line_number, line);
      end
    end
    $fclose(fd);
    if (bad > 0)
      fail($sformatf("%0d lines of %s don't parse", bad, path));
    $display("read %0d lines of %s", line_number, path);
  endtask

  // drive the cell inputs idle
  task automatic drive_idle();
    cell_valid = 2'b00;
    cell_first = 1'b0;
    cell_last = 1'b0;
    cell_data = '0;
  endtask

  task automatic idle_cycles(input int unsigned n);
    repeat (n) begin
      @(negedge clk_core);
      drive_idle();
    end
  endtask

  task automatic wait_port_free();
    while (cfg_busy) begin
      @(negedge clk_core);
      drive_idle();
    end
  endtask

  // track cfg edges after a cfg reset
  always @(posedge clk_cfg) begin
    if (rst_cfg_n !== 1'b1)
      cfg_edge = -1;
    else if (cfg_edge < 1000)
      cfg_edge = cfg_edge + 1;
    cfg_ack_low = (cfg_ack === 1'b0);
  end

  // One four-phase transfer. A cfg reset of the bench aborts it: the reset
  // already dropped the pins, so the task returns without touching them.
  task automatic cfg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
    int resets_at_start, waited;
    resets_at_start = cfg_reset_count;
    rdata = 'x;
    done = 1'b0;

    // Raise after edge 1, so that edge 2 samples the request, and only once
    // cfg_ack was seen low.
    do begin
      @(negedge clk_cfg);
      if (cfg_reset_count != resets_at_start)
        return;
    end while (!(cfg_edge >= 1 && cfg_ack_low));
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : 32'h0;
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (cfg_reset_count != resets_at_start)
        return;
      waited = waited + 1;
    end while (cfg_ack !== 1'b1 && waited < CFG_GIVE_UP);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for %s of 0x%h after %0d clk_cfg cycles",
                     write ? "write" : "read", addr, CFG_GIVE_UP));
    rdata = cfg_rdata;

    @(negedge clk_cfg);
    if (cfg_reset_count != resets_at_start)
      return;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;

    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (cfg_reset_count != resets_at_start)
        return;
      waited = waited + 1;
    end while (cfg_ack !== 1'b0 && waited < CFG_GIVE_UP);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack of 0x%h still high %0d clk_cfg cycles after cfg_req fell", addr, CFG_GIVE_UP));
    done = 1'b1;
  endtask

  // run background writes (WB)
  initial forever begin
    logic [31:0] unused_rdata;
    bit done;
    wait (wb_pending);
    cfg_transfer(1'b1, wb_addr, wb_data, unused_rdata, done);
    if (!done)
      $display("[cycle %0d] write of 0x%h to 0x%h cut by a cfg reset", cycle, wb_data, wb_addr);
    wb_pending = 1'b0;
    cfg_busy = 1'b0;
  end

  task automatic cfg_read_check(input logic [7:0] addr, input logic [31:0] first, input logic [31:0] second,
                                input bit either);
    logic [31:0] rdata;
    bit done;
    @(negedge clk_core);
    drive_idle();
    wait_port_free();
    cfg_busy = 1'b1;
    cfg_transfer(1'b0, addr, 32'h0, rdata, done);
    cfg_busy = 1'b0;
    if (!done)
      fail($sformatf("read of 0x%h did not complete", addr));
    else if (rdata !== first && !(either && rdata === second))
      fail(either ? $sformatf("read of 0x%h returned %h, expected %h or %h", addr, rdata, first, second)
                  : $sformatf("read of 0x%h returned %h, expected %h", addr, rdata, first));
  endtask

  // Raise a write while the core alone is in reset, then assert rst_cfg_n and
  // release rst_core_n a given number of clk_core cycles later. The request
  // flop and its copy in clk_core are still high then, because rst_cfg_n
  // needs two clk_cfg edges to reach the flop. The write must not be made.
  task automatic reset_order(input logic [7:0] addr, input logic [31:0] wdata, input int unsigned core_cycles);
    @(negedge clk_core);
    drive_idle();
    wait_port_free();
    rst_core_n = 1'b0;

    // raise the write as cfg_transfer does, without waiting for cfg_ack
    do
      @(negedge clk_cfg);
    while (!(cfg_edge >= 1 && cfg_ack_low));
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    $display("[cycle %0d] write of %h to 0x%h raised during a core reset", cycle, wdata, addr);
    repeat (REQUEST_HOLD) @(negedge clk_cfg);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack %b for a write raised during a core reset", cfg_ack));

    // reset the port, then release the core first
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    cfg_reset_count = cfg_reset_count + 1;
    repeat (core_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("[cycle %0d] rst_core_n released %0d clk_core cycles after rst_cfg_n fell", cycle, core_cycles);
    repeat (CFG_RESET_HOLD) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    $display("[cycle %0d] rst_cfg_n released", cycle);
  endtask

  // Raise a write while the core alone is in reset, and release the core
  // once the request has had time to cross. The write must be made once.
  task automatic request_in_core_reset(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused_rdata;
    bit done;
    @(negedge clk_core);
    drive_idle();
    wait_port_free();
    rst_core_n = 1'b0;
    cfg_busy = 1'b1;
    fork
      cfg_transfer(1'b1, addr, wdata, unused_rdata, done);
      begin
        wait (cfg_req === 1'b1);
        $display("[cycle %0d] write of %h to 0x%h raised during a core reset", cycle, wdata, addr);
        repeat (REQUEST_HOLD) @(negedge clk_cfg);
        if (cfg_ack !== 1'b0)
          fail($sformatf("cfg_ack %b for a write raised during a core reset", cfg_ack));
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    cfg_busy = 1'b0;
    if (!done)
      fail($sformatf("write of 0x%h raised during a core reset did not complete", addr));
  endtask

  // Raise a write in the clk_cfg cycle in which rst_cfg_n falls, with the
  // core running, and drop it a cycle before rst_cfg_n rises. The clk_cfg
  // side can still take it before its own reset acts, but the write must not
  // be made.
  task automatic request_in_cfg_reset(input logic [7:0] addr, input logic [31:0] wdata);
    @(negedge clk_core);
    drive_idle();
    wait_port_free();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    cfg_reset_count = cfg_reset_count + 1;
    $display("[cycle %0d] write of %h to 0x%h raised as rst_cfg_n falls", cycle, wdata, addr);
    repeat (CFG_RESET_HOLD - 1) @(negedge clk_cfg);

    // drop the request, then release the port
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // pick the compared fields from the expected word's flags
  function automatic logic [127:0] word_mask(input logic [127:0] expected);
    if (expected[MALFORMED_BIT])
      return MASK_MALFORMED;
    if (expected[CHANGED_BIT])
      return MASK_CHANGED;
    return '1;
  endfunction

  // Drop the words that a core reset cut off: move past the next X marker.
  task automatic close_reset_window(input int asserted);
    int dropped;
    dropped = 0;
    while (first_beat_cycle.size() > 0 && first_beat_cycle[0] <= asserted) begin
      void'(first_beat_cycle.pop_front());
      void'(first_beat_step.pop_front());
    end
    while (exp_index < exp_word.size() && !exp_mark[exp_index]) begin
      exp_index = exp_index + 1;
      dropped = dropped + 1;
    end
    if (exp_index >= exp_word.size()) begin
      fail("core reset with no X marker left in the expected words");
    end else begin
      if (dropped > 0)
        $display("[cycle %0d] core reset dropped %0d expected words before line %0d",
                 cycle, dropped, exp_line[exp_index]);
      exp_index = exp_index + 1;
    end
    lasts_since_reset = 0;
    event_on_east = 1'b0;
    words_in_event = 0;
  endtask

  // watch the core side
  always @(posedge clk_core) begin
    int lanes;
    cycle = cycle + 1;

    // number the edges after a core reset
    if (rst_core_n !== 1'b1) begin
      if (core_edge >= 0) begin
        // Words of earlier events may still leave up to this edge plus 24.
        window_end.push_back(cycle + RESET_WINDOW);
        opened_since_reset = 0;
        counting_cells = 1'b0;
      end
      core_edge = -1;
    end else begin
      if (core_edge < 1000)
        core_edge = core_edge + 1;
      if (core_edge == 0)
        outputs_live = 1'b1;
    end
    while (window_end.size() > 0 && cycle > window_end[0]) begin
      close_reset_window(window_end.pop_front() - RESET_WINDOW);
    end

    // count the beats taken from edge 2 on
    if (core_edge >= 2) begin
      lanes = (cell_valid === 2'b11) ? 2 : (cell_valid[0] === 1'b1) ? 1 : 0;
      if (cell_first === 1'b1) begin
        opened_since_reset = opened_since_reset + 1;
        first_beat_cycle.push_back(cycle);
        first_beat_step.push_back(step);
        counting_cells = 1'b1;
        cells_in_event = 0;
      end
      if (counting_cells)
        cells_in_event = cells_in_event + lanes;
      if (cell_last === 1'b1 && counting_cells) begin
        counting_cells = 1'b0;
        if (fewest_cells < 0 || cells_in_event < fewest_cells)
          fewest_cells = cells_in_event;
      end
    end

    // check the east words
    if (outputs_live && !finished) begin
      if (clus_valid === 1'b1) begin
        last_word_cycle = cycle;
        if (exp_index >= exp_word.size()) begin
          fail($sformatf("word %h last %b where none is expected", clus_data, clus_last));
        end else if (exp_mark[exp_index]) begin
          fail($sformatf("word %h last %b where a core reset (line %0d) is expected first",
                         clus_data, clus_last, exp_line[exp_index]));
        end else begin
          if (((clus_data ^ exp_word[exp_index]) & word_mask(exp_word[exp_index])) !== '0
              || clus_last !== exp_last[exp_index])
            fail($sformatf("line %0d expected word %h last %b, got word %h last %b (oldest open event from step %s)",
                           exp_line[exp_index], exp_word[exp_index], exp_last[exp_index],
                           clus_data, clus_last,
                           first_beat_step.size() > 0 ? first_beat_step[0] : "none"));
          exp_index = exp_index + 1;
        end
        words_in_event = words_in_event + 1;
        event_on_east = (clus_last !== 1'b1);
        if (clus_last === 1'b1) begin
          lasts_since_reset = lasts_since_reset + 1;
          last_word_cycles.push_back(cycle);
          if (words_in_event > most_words)
            most_words = words_in_event;
          words_in_event = 0;
          if (first_beat_cycle.size() > 0 && cycle - first_beat_cycle[0] > worst_latency)
            worst_latency = cycle - first_beat_cycle[0];
          if (first_beat_cycle.size() > 0) begin
            void'(first_beat_cycle.pop_front());
            void'(first_beat_step.pop_front());
          end
        end
      end else if (clus_valid === 1'b0) begin
        if (clus_data !== '0 || clus_last !== 1'b0)
          fail($sformatf("clus_data %h clus_last %b while clus_valid is 0", clus_data, clus_last));
        if (event_on_east && window_end.size() == 0)
          fail("gap inside an event's words");
        event_on_east = 1'b0;
      end else begin
        fail("clus_valid unknown");
      end
    end
  end

  // Done when no expected word is owed before the next core reset, when every
  // event opened since the last reset has ended, or, because a discarded event
  // may return no word, when the east port has been quiet for long enough.
  function automatic bit words_settled(input int since);
    int quiet_from;
    if (window_end.size() > 0)
      return 1'b0;
    if (exp_index >= exp_word.size() || exp_mark[exp_index])
      return 1'b1;
    if (lasts_since_reset >= opened_since_reset)
      return 1'b1;
    quiet_from = last_word_cycle > since ? last_word_cycle : since;
    return cycle - quiet_from >= QUIET_CYCLES;
  endfunction

  task automatic drain(input int unsigned n);
    int start;
    start = cycle;
    while (!words_settled(start)) begin
      if (cycle - start >= DRAIN_LIMIT) begin
        fail($sformatf("words still owed %0d cycles into D (next expected line %0d)",
                       DRAIN_LIMIT, exp_line[exp_index]));
        break;
      end
      @(negedge clk_core);
      drive_idle();
    end
    idle_cycles(n);
  endtask

  // bound the run from its records
  function automatic longint watchdog_cycles();
    longint total, per_cfg;
    per_cfg = longint'($rtoi((2 * CFG_GIVE_UP + 8) * 10.0 / period_ns)) + 2;
    total = 2000 + 4 * per_cfg;
    foreach (rec_kind[i]) begin
      case (rec_kind[i])
        REC_B: total = total + 1;
        REC_I: total = total + rec_a[i];
        REC_D: total = total + rec_a[i] + DRAIN_LIMIT + 2;
        REC_W, REC_R, REC_RA, REC_WB: total = total + per_cfg;
        REC_X_CORE: total = total + rec_a[i] + 3;
        REC_X_CFG: total = total + longint'($rtoi((rec_a[i] + 3) * 10.0 / period_ns)) + 2;
        REC_XO: total = total + rec_c[i]
                      + longint'($rtoi((REQUEST_HOLD + CFG_RESET_HOLD + 3) * 10.0 / period_ns)) + 2;
        REC_XR: total = total + per_cfg + longint'($rtoi((REQUEST_HOLD + 2) * 10.0 / period_ns));
        REC_XC: total = total + longint'($rtoi((CFG_RESET_HOLD + 3) * 10.0 / period_ns)) + 2;
        default: ;
      endcase
    end
    total = total + DRAIN_LIMIT + QUIET_CYCLES;
    return total + total / 4;
  endfunction

  initial begin : watchdog
    longint bound;
    wait (records_loaded);
    bound = watchdog_cycles();
    if ($value$plusargs("watchdog_cycles=%d", bound))
      $display("watchdog bound set to %0d cycles", bound);
    while (cycle < bound)
      @(posedge clk_core);
    fail($sformatf("watchdog: run still going after %0d clk_core cycles", bound));
    finish_run();
  end

  // print the workload figures
  task automatic report_figures();
    int spread, intervals;
    intervals = last_word_cycles.size() - 1;
    if (intervals < 1 || fewest_cells < 0) begin
      fail("workload has too few complete events for its figures");
      return;
    end
    spread = last_word_cycles[intervals] - last_word_cycles[0];

    // Round the mean interval up, so that the figure never flatters the design.
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE cycles_per_event %0d", (spread + intervals - 1) / intervals);
    $display("FIGURE cells_per_event %0d", fewest_cells);
    $display("FIGURE clusters_per_event %0d", most_words);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is above %0d", worst_latency, LATENCY_LIMIT));
  endtask

  // run the records
  initial begin : run
    int drain_start;
    logic [31:0] unused_rdata;
    bit done;

    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      fail("no +test=NAME given");
      finish_run();
    end
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, clk_core period %0.5f ns", test_name, period_ns);
    load_file({"tests/cases/", test_name, ".stim"}, 0);
    load_file({"tests/cases/", test_name, ".exp"}, 1);
    if (errors > 0)
      finish_run();
    if (rec_kind.size() == 0) begin
      fail("the stimulus has no records");
      finish_run();
    end
    $display("%0d records, %0d expected lines", rec_kind.size(), exp_word.size());
    records_loaded = 1'b1;

    // release rst_cfg_n, then rst_core_n
    repeat (10) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_core);

    foreach (rec_kind[i]) begin
      case (rec_kind[i])
        REC_B: begin
          @(negedge clk_core);
          cell_valid = rec_a[i][1:0];
          cell_first = rec_b[i][0];
          cell_last = rec_c[i][0];
          cell_data = rec_data[i];
        end
        REC_I: idle_cycles(rec_a[i]);
        REC_T: begin
          step = rec_text[i];
          $display("[cycle %0d] step %s", cycle, step);
        end
        REC_W: begin
          @(negedge clk_core);
          drive_idle();
          wait_port_free();
          cfg_busy = 1'b1;
          cfg_transfer(1'b1, rec_a[i][7:0], rec_b[i], unused_rdata, done);
          cfg_busy = 1'b0;
          if (!done)
            fail($sformatf("write of 0x%h did not complete", rec_a[i][7:0]));
        end
        REC_WB: begin
          if (cfg_busy) begin
            @(negedge clk_core);
            drive_idle();
            wait_port_free();
          end
          cfg_busy = 1'b1;
          wb_addr = rec_a[i][7:0];
          wb_data = rec_b[i];
          wb_pending = 1'b1;
        end
        REC_R: cfg_read_check(rec_a[i][7:0], rec_b[i], 32'h0, 1'b0);
        REC_RA: cfg_read_check(rec_a[i][7:0], rec_b[i], rec_c[i], 1'b1);
        REC_D: drain(rec_a[i]);
        REC_X_CORE: begin
          // hold for n edges, then idle at edge 1 so the next beat lands on edge 2
          @(negedge clk_core);
          drive_idle();
          rst_core_n = 1'b0;
          repeat (rec_a[i]) @(negedge clk_core);
          rst_core_n = 1'b1;
          @(negedge clk_core);
        end
        REC_X_CFG: begin
          // reset the requester with the port, dropping any open request
          @(negedge clk_core);
          drive_idle();
          @(negedge clk_cfg);
          rst_cfg_n = 1'b0;
          cfg_req = 1'b0;
          cfg_we = 1'b0;
          cfg_addr = 8'h00;
          cfg_wdata = 32'h0;
          cfg_reset_count = cfg_reset_count + 1;
          repeat (rec_a[i]) @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
        end
        REC_XO: reset_order(rec_a[i][7:0], rec_b[i], rec_c[i]);
        REC_XR: request_in_core_reset(rec_a[i][7:0], rec_b[i]);
        REC_XC: request_in_cfg_reset(rec_a[i][7:0], rec_b[i]);
        default: fail($sformatf("record on line %0d not handled", rec_line[i]));
      endcase
    end

    // wait for the last write and every expected word
    step = "(end)";
    @(negedge clk_core);
    drive_idle();
    wait_port_free();
    drain_start = cycle;
    while (window_end.size() > 0 || exp_index < exp_word.size()) begin
      if (cycle - (last_word_cycle > drain_start ? last_word_cycle : drain_start) >= DRAIN_LIMIT) begin
        if (exp_index < exp_word.size())
          fail($sformatf("%0d expected lines never arrived, the first on line %0d",
                         exp_word.size() - exp_index, exp_line[exp_index]));
        else
          fail("a core reset window never closed");
        break;
      end
      @(negedge clk_core);
    end

    // watch for late extra words
    idle_cycles(QUIET_CYCLES);

    if (test_name == "workload")
      report_figures();
    $display("[cycle %0d] %0d of %0d expected lines consumed", cycle, exp_index, exp_word.size());
    $display("register port: slowest cfg_ack %0d, slowest drop %0d clk_cfg cycles", slowest_ack, slowest_drop);
    finish_run();
  end

endmodule
