// Pileup level of each layer run

module egc_pileup
  import egc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // registers
  input  logic [E_W-1:0]             pileup_thresh,
  input  logic [N_LAYERS*16-1:0]     inv_area,
  input  logic [N_LAYERS*16-1:0]     cyl_area,

  // held beat
  input  logic                       hold_live,
  input  logic                       hold_first,
  input  logic                       hold_last,
  input  logic [1:0]                 hold_keep,
  input  logic [1:0]                 hold_new_run,
  input  logic [CELL_MASKED_BIT:0]   hold_cell0,
  input  logic [CELL_MASKED_BIT:0]   hold_cell1,
  input  logic                       hold_set,

  // replay reads: slot 0 holds run n, slot 1 run n + 1
  input  logic                       read_set,
  input  logic [LAYER_W-1:0]         read_ordinal,
  output logic [PILEUP_W-1:0]        read_pileup0,
  output logic [PILEUP_W-1:0]        read_pileup1
);

  localparam int AREA_W = 16;
  localparam int DIGIT_W = 4;
  localparam int STEPS = AREA_W / DIGIT_W;
  localparam int STEP_W = $clog2(2 * STEPS);
  localparam int SUM_W = PILEUP_W + DIGIT_W;
  localparam int ORDINAL_W = LAYER_W;
  localparam int HALF = N_LAYERS / 2;
  localparam int INDEX_W = ORDINAL_W - 1;

  // qualified energies
  logic                 take0;
  logic                 take1;
  logic [E_W-1:0]       energy0;
  logic [E_W-1:0]       energy1;
  logic [LAYER_W-1:0]   layer0;
  logic [LAYER_W-1:0]   layer1;

  // sum of the open run
  logic [PILEUP_W-1:0]  run_sum_q;
  logic [LAYER_W-1:0]   run_layer_q;
  logic                 run_active_q;
  logic                 run_set_q;
  logic                 final_q;
  logic                 active;
  logic [PILEUP_W-1:0]  sum0;
  logic [LAYER_W-1:0]   sum0_layer;
  logic [PILEUP_W-1:0]  sum1;
  logic [LAYER_W-1:0]   sum1_layer;
  logic                 flush0;
  logic                 flush1;
  logic [ORDINAL_W-1:0] ordinal_q;
  logic [ORDINAL_W-1:0] ordinal_base;

  // run sums waiting for the multiplier
  logic                 request_valid;
  logic                 request_set;
  logic [LAYER_W-1:0]   request_layer;
  logic [ORDINAL_W-1:0] request_ordinal;
  logic [PILEUP_W-1:0]  request_sum;
  logic                 waiting_valid;
  logic                 waiting_set;
  logic [LAYER_W-1:0]   waiting_layer;
  logic [ORDINAL_W-1:0] waiting_ordinal;
  logic [PILEUP_W-1:0]  waiting_sum;
  logic                 start;
  logic [LAYER_W-1:0]   start_layer;

  // shift-and-add multiplier, four bits a cycle
  logic                 job_active;
  logic                 job_set;
  logic [LAYER_W-1:0]   job_layer;
  logic [ORDINAL_W-1:0] job_ordinal;
  logic [STEP_W-1:0]    job_step;
  logic [PILEUP_W-1:0]  multiplicand;
  logic [AREA_W-1:0]    multiplier;
  logic [PILEUP_W-1:0]  accumulator;
  logic [SUM_W-1:0]     step_sum;
  logic [PILEUP_W-1:0]  step_result;
  logic                 table_write;

  // tables by set, ordinal parity and ordinal / 2
  logic [PILEUP_W-1:0]  table_q [2][2][HALF];
  logic [HALF-1:0]      written_q [2][2];
  logic [INDEX_W-1:0]   read_index [2];
  logic [PILEUP_W-1:0]  read_value [2];

  assign take0 = hold_live & hold_keep[0];
  assign take1 = hold_live & hold_keep[1];
  assign layer0 = hold_cell0[CELL_LAYER_LSB +: LAYER_W];
  assign layer1 = hold_cell1[CELL_LAYER_LSB +: LAYER_W];
  assign energy0 = (take0 & !hold_cell0[CELL_MASKED_BIT] & (hold_cell0[CELL_E_LSB +: E_W] < pileup_thresh))
                 ? hold_cell0[CELL_E_LSB +: E_W] : '0;
  assign energy1 = (take1 & !hold_cell1[CELL_MASKED_BIT] & (hold_cell1[CELL_E_LSB +: E_W] < pileup_thresh))
                 ? hold_cell1[CELL_E_LSB +: E_W] : '0;

  // add each lane to its run, and flush a run when the next one starts
  assign active = run_active_q & !(hold_live & hold_first);
  assign flush0 = take0 & hold_new_run[0] & active;
  assign sum0 = (take0 & hold_new_run[0]) ? PILEUP_W'(energy0) : run_sum_q + PILEUP_W'(energy0);
  assign sum0_layer = take0 ? layer0 : run_layer_q;
  assign flush1 = take1 & hold_new_run[1];
  assign sum1 = flush1 ? PILEUP_W'(energy1) : sum0 + PILEUP_W'(energy1);
  assign sum1_layer = take1 ? layer1 : sum0_layer;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      if (hold_live)
        run_active_q <= (active | take0) & !hold_last;
      final_q <= hold_live & hold_last & (active | take0);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_live) begin
      run_sum_q <= sum1;
      run_layer_q <= sum1_layer;
      run_set_q <= hold_set;
    end
  end

  // number the runs of the event in stream order
  assign ordinal_base = (hold_live & hold_first) ? '0 : ordinal_q;

  always_ff @(posedge clk) begin
    if (rst)
      ordinal_q <= '0;
    else if (hold_live)
      ordinal_q <= ordinal_base + ORDINAL_W'(flush0) + ORDINAL_W'(flush1);
  end

  // A well-formed event flushes at most one run a beat, and its last run in
  // the cycle after the last beat. Only a malformed event can flush two at
  // once or while the slot is full, and the lane 0 run is dropped then.
  always_comb begin
    request_valid = final_q | flush1 | flush0;
    request_set = final_q ? run_set_q : hold_set;
    if (final_q) begin
      request_layer = run_layer_q;
      request_ordinal = ordinal_q;
      request_sum = run_sum_q;
    end else if (flush1) begin
      request_layer = sum0_layer;
      request_ordinal = ordinal_base + ORDINAL_W'(flush0);
      request_sum = sum0;
    end else begin
      request_layer = run_layer_q;
      request_ordinal = ordinal_base;
      request_sum = run_sum_q;
    end
  end

  assign start = !job_active & (waiting_valid | request_valid);
  assign start_layer = waiting_valid ? waiting_layer : request_layer;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
    end else if (start & waiting_valid) begin
      waiting_valid <= request_valid;
    end else if (!start & request_valid & !waiting_valid) begin
      waiting_valid <= 1'b1;
    end
  end

  // The slot is read only while waiting_valid is set, so it takes a request
  // only when one comes: with the slot empty and the multiplier busy, or
  // with the slot full and the multiplier free.
  always_ff @(posedge clk) begin
    if (request_valid & (waiting_valid ^ job_active)) begin
      waiting_set <= request_set;
      waiting_layer <= request_layer;
      waiting_ordinal <= request_ordinal;
      waiting_sum <= request_sum;
    end
  end

  // density = P * INV_AREA / 2^16, then pileup = density * CYL_AREA / 2^16
  assign step_sum = SUM_W'(multiplicand) * SUM_W'(multiplier[DIGIT_W-1:0]) + SUM_W'(accumulator);
  assign step_result = step_sum[SUM_W-1:DIGIT_W];
  assign table_write = job_active & (job_step == STEP_W'(2 * STEPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_step <= '0;
    end else if (start) begin
      job_active <= 1'b1;
      job_step <= '0;
    end else if (job_active) begin
      job_active <= !table_write;
      job_step <= job_step + STEP_W'(1);
    end
  end

  // The multiplier is read only while a job runs, so it stands between jobs.
  always_ff @(posedge clk) begin
    if (start) begin
      job_set <= waiting_valid ? waiting_set : request_set;
      job_layer <= start_layer;
      job_ordinal <= waiting_valid ? waiting_ordinal : request_ordinal;
      multiplicand <= waiting_valid ? waiting_sum : request_sum;
      multiplier <= inv_area[start_layer * AREA_W +: AREA_W];
      accumulator <= '0;
    end else if (job_active & (job_step == STEP_W'(STEPS - 1))) begin
      multiplicand <= step_result;
      multiplier <= cyl_area[job_layer * AREA_W +: AREA_W];
      accumulator <= '0;
    end else if (job_active) begin
      multiplier <= multiplier >> DIGIT_W;
      accumulator <= step_result;
    end
  end

  // A table for each cell map set, split by the parity of the run ordinal,
  // so that the runs n and n + 1 of a replay beat come from different
  // halves. Each entry has its own clock gate.
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      for (genvar index = 0; index < HALF; index++) begin : g_entry
        logic                entry_clk;
        logic [PILEUP_W-1:0] entry_q;

        egc_clock_gate u_gate (
          .clk         (clk),
          .enable      (table_write & (job_set == 1'(set)) & (job_ordinal == ORDINAL_W'(2 * index + parity))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_q <= step_result;
        end

        assign table_q[set][parity][index] = entry_q;
      end

      // forget the set's old levels at an event's first beat
      logic [HALF-1:0] written;

      always_ff @(posedge clk) begin
        if (rst) begin
          written <= '0;
        end else if (hold_live & hold_first & (hold_set == 1'(set))) begin
          written <= '0;
        end else if (table_write & (job_set == 1'(set)) & (job_ordinal[0] == 1'(parity))) begin
          written[job_ordinal[ORDINAL_W-1:1]] <= 1'b1;
        end
      end

      assign written_q[set][parity] = written;
    end
  end

  // even half at (n + 1) / 2, odd half at n / 2
  assign read_index[0] = INDEX_W'((read_ordinal + ORDINAL_W'(1)) >> 1);
  assign read_index[1] = read_ordinal[ORDINAL_W-1:1];

  for (genvar parity = 0; parity < 2; parity++) begin : g_read
    assign read_value[parity] = written_q[read_set][parity][read_index[parity]]
                              ? table_q[read_set][parity][read_index[parity]] : '0;
  end

  assign read_pileup0 = read_ordinal[0] ? read_value[1] : read_value[0];
  assign read_pileup1 = read_ordinal[0] ? read_value[0] : read_value[1];

endmodule
