// Event replay from the cell map

module egc_replay
  import egc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // registers
  input  logic                          cfg_write,
  input  logic [N_LAYERS*Z_W-1:0]       layer_z,
  input  logic [N_LAYERS*RADIUS_W-1:0]  cyl_radius,

  // close records
  input  logic                          close_valid,
  input  logic                          close_set,
  input  logic [10:0]                   close_count,
  input  logic                          close_malformed,
  input  logic                          close_changed,
  input  logic                          close_overflow,
  input  logic                          close_discarded,

  // cell map
  output logic                          read_enable,
  output logic                          read_set,
  output logic [7:0]                    read_row,
  input  logic [4*(MAP_RUN_END_BIT+1)-1:0] read_data,

  // pileup of runs n and n + 1, for the beat's two slots
  output logic [LAYER_W-1:0]            pileup_ordinal,
  input  logic [PILEUP_W-1:0]           pileup0,
  input  logic [PILEUP_W-1:0]           pileup1,

  // replay beat and end token
  output logic [REPLAY_W-1:0]           replay,
  output logic                          replay_busy,
  output logic                          token_valid,
  output logic [SEQ_W-1:0]              token_sequence,
  output logic                          token_malformed,
  output logic                          token_changed,
  output logic                          token_overflow
);

  localparam int CELLS = 4;
  localparam int MAP_WORD_W = MAP_RUN_END_BIT + 1;
  localparam int COUNT_W = 11;
  localparam int ROW_W = 8;
  // Four places serve any event and a fifth an accepted event alone, so an
  // accepted event always finds one, however many discarded events wait.
  localparam int DEPTH = 5;
  localparam int DISCARD_PLACES = 4;
  localparam int USED_W = 3;
  localparam int WAIT_W = 6;
  localparam int GAP_W = 5;
  localparam int TOKEN_W = 4;
  localparam int CYCLE_W = 9;

  // A close record reaches the queue 5 cycles after the last beat is at the
  // pins, and the first read follows the start by one cycle, so these counts
  // place the first read 48 cycles after the close and 32 after the end beat.
  localparam logic [WAIT_W-1:0] START_WAIT = WAIT_W'(REPLAY_DELAY - 6);
  localparam logic [GAP_W-1:0] START_GAP = GAP_W'(REPLAY_GAP - 2);
  localparam logic [TOKEN_W-1:0] TOKEN_WAIT = TOKEN_W'(TOKEN_DELAY - 1);
  // Counted from the start, a replay reads its last row in cycle 271 at the
  // latest and issues its end beat in cycle 272 at the latest.
  localparam logic [CYCLE_W-1:0] LAST_ROW_CYCLE = CYCLE_W'(REPLAY_CYCLES_MAX - 1);
  localparam logic [CYCLE_W-1:0] END_CYCLE = CYCLE_W'(REPLAY_CYCLES_MAX);

  typedef struct packed {
    logic               set;
    logic [COUNT_W-1:0] count;
    logic [SEQ_W-1:0]   seq_number;
    logic               malformed;
    logic               changed;
    logic               overflow;
    logic               discarded;
    logic [WAIT_W-1:0]  wait_cycles;
  } entry_t;

  typedef enum logic [1:0] {
    IDLE,
    ROWS,
    FINISH
  } state_t;

  // queue
  entry_t              queue_q [DEPTH];
  entry_t              queue_next [DEPTH];
  entry_t              incoming;
  logic [DEPTH-1:0]    queue_load;
  logic [USED_W-1:0]   used_q;
  logic [SEQ_W-1:0]    sequence_q;
  logic                full;
  logic                discard_full;
  logic                push;
  logic                start;
  logic [USED_W-1:0]   push_index;

  // read control
  state_t              state_q;
  logic [ROW_W-1:0]    row_q;
  logic [ROW_W-1:0]    last_row_q;
  logic [GAP_W-1:0]    gap_q;
  logic [CYCLE_W-1:0]  cycle_q;
  logic                cut;
  logic                end_due;
  logic                first_pending_q;
  logic                current_set;
  logic [1:0]          current_tail;
  logic [SEQ_W-1:0]    current_sequence;
  logic                current_malformed;
  logic                current_changed;
  logic                current_overflow;
  logic                current_discarded;
  logic                issue_row;
  logic                issue_end;
  logic                repeat_read;
  logic                advance;
  logic [CELLS-1:0]    present;

  // read data stage
  logic                read_valid;
  logic                read_end;
  logic                read_first;
  logic [CELLS-1:0]    read_present;
  logic [CELLS-1:0]    read_run_end;
  logic                split;

  // row stage
  logic                row_valid;
  logic                row_end;
  logic                row_first;
  logic                row_split;
  logic                row_half;
  logic [CELLS-1:0]    row_present;
  logic [MAP_WORD_W-1:0]   row_cell [CELLS];
  logic [CELLS-1:0]    mask;
  logic [CELLS-1:0]    run_end;
  logic [CELLS-1:0]    later;
  logic [CELLS-1:0]    masked;
  logic [LAYER_W-1:0]  slot_layer [2];
  logic [1:0]          slot_used;
  logic [1:0]          slot_close;
  logic [LAYER_W-1:0]  ordinal_q;

  // lookup stage
  logic                beat_busy;
  logic                beat_first;
  logic                beat_end;
  logic [CELLS-1:0]    beat_cell_valid;
  logic [CELLS-1:0]    beat_slot;
  logic [1:0]          beat_close;
  logic [E_W-1:0]      beat_energy [CELLS];
  logic [PROJ_W-1:0]   beat_xz [CELLS];
  logic [PROJ_W-1:0]   beat_yz [CELLS];
  logic [Z_W-1:0]      beat_z [2];
  logic [RADIUS_W-1:0] beat_radius [2];
  logic [PILEUP_W-1:0] beat_pileup [2];
  logic [Z_W-1:0]      cell_z [CELLS];
  logic [POS_W-1:0]    x [CELLS];
  logic [POS_W-1:0]    y [CELLS];
  logic [R2_W-1:0]     r2 [2];
  logic [REPLAY_W-1:0] replay_next;

  // token
  logic                token_pending_q;
  logic [TOKEN_W-1:0]  token_wait_q;

  // queue of closed events; a discarded event that finds four waiting is dropped
  assign full = used_q == USED_W'(DEPTH);
  assign discard_full = used_q >= USED_W'(DISCARD_PLACES);
  assign push = close_valid & !(close_discarded ? discard_full : full);
  assign push_index = used_q - USED_W'(start);

  always_comb begin
    incoming.set = close_set;
    incoming.count = close_count;
    incoming.seq_number = sequence_q;
    incoming.malformed = close_malformed;
    incoming.changed = close_changed | cfg_write;
    incoming.overflow = close_overflow;
    incoming.discarded = close_discarded;
    incoming.wait_cycles = START_WAIT;
    for (int i = 0; i < DEPTH; i++) begin
      if (start)
        queue_next[i] = (i + 1 < DEPTH) ? queue_q[(i + 1) % DEPTH] : queue_q[i];
      else
        queue_next[i] = queue_q[i];
      if (queue_next[i].wait_cycles != '0)
        queue_next[i].wait_cycles = queue_next[i].wait_cycles - WAIT_W'(1);
      queue_next[i].changed = queue_next[i].changed | cfg_write;
      if (push & (push_index == USED_W'(i)))
        queue_next[i] = incoming;
    end
  end

  // An entry changes only while it counts down, or on a push, a start or a
  // register write, so it is clocked only then.
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue_load
    assign queue_load[i] = start | push | cfg_write | (queue_q[i].wait_cycles != '0);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_load[i])
        queue_q[i] <= queue_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= '0;
      sequence_q <= '0;
    end else begin
      used_q <= used_q + USED_W'(push) - USED_W'(start);
      // Every event takes a number, dropped or not, so that blocks that see
      // the same framing number their events alike.
      sequence_q <= sequence_q + SEQ_W'(close_valid);
    end
  end

  // start at the later of close + 48 and the previous end beat + 32
  assign start = (state_q == IDLE) & (used_q != '0) & (queue_q[0].wait_cycles == '0) & (gap_q == '0);

  // Read one row a cycle. A row found to span more than two runs takes two
  // beats, so the read issued while it is seen is dropped and repeated.
  assign issue_row = state_q == ROWS;
  assign issue_end = state_q == FINISH;
  assign repeat_read = read_valid & split;
  // A replay that reaches its cycle limit is cut: the row read in cycle 271
  // is its last, and the end beat leaves in cycle 272 even where that row is
  // split, so the end beat replaces the row's second beat.
  assign cut = issue_row & (cycle_q == LAST_ROW_CYCLE);
  assign end_due = cycle_q == END_CYCLE;
  assign advance = (issue_row & !repeat_read) | (issue_end & (!repeat_read | end_due));

  assign read_enable = issue_row;
  assign read_set = current_set;
  assign read_row = row_q;

  always_comb begin
    present = '1;
    if (row_q == last_row_q) begin
      case (current_tail)
        2'd1: present = 4'b0001;
        2'd2: present = 4'b0011;
        2'd3: present = 4'b0111;
        default: present = 4'b1111;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      gap_q <= '0;
      first_pending_q <= 1'b0;
    end else begin
      if (gap_q != '0)
        gap_q <= gap_q - GAP_W'(1);
      if (start) begin
        state_q <= (queue_q[0].count == '0) ? FINISH : ROWS;
        first_pending_q <= 1'b1;
      end else if (advance) begin
        first_pending_q <= 1'b0;
        if (issue_end) begin
          state_q <= IDLE;
          gap_q <= START_GAP;
        end else if ((row_q == last_row_q) | cut) begin
          state_q <= FINISH;
        end
      end else if (cut) begin
        state_q <= FINISH;
      end
    end
  end

  // cycles since the start
  always_ff @(posedge clk) begin
    if (start)
      cycle_q <= CYCLE_W'(1);
    else if (state_q != IDLE)
      cycle_q <= cycle_q + CYCLE_W'(1);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_q <= '0;
      last_row_q <= ROW_W'((queue_q[0].count - COUNT_W'(1)) >> 2);
      current_set <= queue_q[0].set;
      current_tail <= queue_q[0].count[1:0];
      current_sequence <= queue_q[0].seq_number;
      current_malformed <= queue_q[0].malformed;
      current_overflow <= queue_q[0].overflow;
      current_discarded <= queue_q[0].discarded;
    end else if (advance & issue_row) begin
      row_q <= row_q + ROW_W'(1);
    end
  end

  // The flag follows register writes until the end beat has left.
  always_ff @(posedge clk) begin
    if (start)
      current_changed <= queue_q[0].changed | cfg_write;
    else
      current_changed <= current_changed | cfg_write;
  end

  // read data stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    read_end <= issue_end;
    read_first <= first_pending_q;
    read_present <= present;
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_run_end
    assign read_run_end[c] = read_data[c * MAP_WORD_W + MAP_RUN_END_BIT];
  end

  // more than two runs among the present cells
  always_comb begin
    split = 1'b0;
    if (read_valid & !read_end) begin
      if (read_present[3])
        split = (read_run_end[0] & read_run_end[1]) | (read_run_end[0] & read_run_end[2]) | (read_run_end[1] & read_run_end[2]);
      else if (read_present[2])
        split = read_run_end[0] & read_run_end[1];
    end
  end

  // row stage: a split row stays two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_half <= 1'b0;
    end else if (read_valid) begin
      row_valid <= 1'b1;
      row_half <= 1'b0;
    end else if (row_valid & row_split & !row_half) begin
      row_half <= 1'b1;
    end else begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      row_end <= read_end;
      row_first <= read_first;
      row_split <= split;
      row_present <= read_end ? '0 : read_present;
      for (int c = 0; c < CELLS; c++)
        row_cell[c] <= read_data[c * MAP_WORD_W +: MAP_WORD_W];
    end
  end

  // cells of this beat
  always_comb begin
    if (!row_split)
      mask = row_present;
    else if (row_half)
      mask = row_present & 4'b1100;
    else
      mask = row_present & 4'b0011;
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_fields
    assign run_end[c] = row_cell[c][MAP_RUN_END_BIT];
    assign masked[c] = row_cell[c][CELL_MASKED_BIT];
  end

  // a cell after a run end is in slot 1
  assign later[0] = 1'b0;
  assign later[1] = mask[0] & run_end[0];
  assign later[2] = later[1] | (mask[1] & run_end[1]);
  assign later[3] = later[2] | (mask[2] & run_end[2]);

  // layer of each slot's first cell
  always_comb begin
    slot_layer[0] = row_cell[CELLS - 1][CELL_LAYER_LSB +: LAYER_W];
    slot_layer[1] = row_cell[CELLS - 1][CELL_LAYER_LSB +: LAYER_W];
    for (int c = CELLS - 2; c >= 0; c--) begin
      if (mask[c] & !later[c])
        slot_layer[0] = row_cell[c][CELL_LAYER_LSB +: LAYER_W];
    end
    for (int c = CELLS - 2; c >= 0; c--) begin
      if (mask[c] & later[c])
        slot_layer[1] = row_cell[c][CELL_LAYER_LSB +: LAYER_W];
    end
  end

  // look up z, radius and pileup of each slot's layer
  assign slot_used = {row_valid & |(mask & later), row_valid & |mask};
  assign slot_close = {row_valid & |(mask & later & run_end), row_valid & |(mask & ~later & run_end)};

  // Slot 0 always holds the oldest open run, so the runs closed so far number it.
  assign pileup_ordinal = ordinal_q;

  always_ff @(posedge clk) begin
    if (rst | start)
      ordinal_q <= '0;
    else
      ordinal_q <= ordinal_q + LAYER_W'(slot_close[0]) + LAYER_W'(slot_close[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_first <= 1'b0;
      beat_end <= 1'b0;
      beat_cell_valid <= '0;
      beat_slot <= '0;
      beat_close <= '0;
    end else begin
      beat_first <= row_valid & row_first & !(row_split & row_half);
      beat_end <= row_valid & row_end;
      beat_cell_valid <= {CELLS{row_valid}} & mask & ~masked;
      beat_slot <= {CELLS{row_valid}} & mask & later;
      beat_close <= slot_close;
    end
  end

  // Every lookup register takes 0 from a row stage without a row, so the
  // cells and slots are clocked only for a row and in the cycle after it.
  // beat_busy and replay_busy are set wherever the stage or the beat may be
  // non-zero, reset included.
  always_ff @(posedge clk) begin
    beat_busy <= rst | row_valid;
    replay_busy <= rst | beat_busy;
  end

  always_ff @(posedge clk) begin
    if (rst | row_valid | beat_busy) begin
      for (int c = 0; c < CELLS; c++) begin
        if (row_valid & mask[c] & !masked[c]) begin
          beat_energy[c] <= row_cell[c][CELL_E_LSB +: E_W];
          beat_xz[c] <= row_cell[c][CELL_XZ_LSB +: PROJ_W];
          beat_yz[c] <= row_cell[c][CELL_YZ_LSB +: PROJ_W];
        end else begin
          beat_energy[c] <= '0;
          beat_xz[c] <= '0;
          beat_yz[c] <= '0;
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        beat_z[slot] <= slot_used[slot] ? layer_z[slot_layer[slot] * Z_W +: Z_W] : '0;
        beat_radius[slot] <= slot_used[slot] ? cyl_radius[slot_layer[slot] * RADIUS_W +: RADIUS_W] : '0;
      end
      beat_pileup[0] <= slot_used[0] ? pileup0 : '0;
      beat_pileup[1] <= slot_used[1] ? pileup1 : '0;
    end
  end

  // convert positions, eight multipliers
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    assign cell_z[c] = beat_slot[c] ? beat_z[1] : beat_z[0];

    egc_position u_x (
      .projective (beat_xz[c]),
      .z          (cell_z[c]),
      .position   (x[c])
    );

    egc_position u_y (
      .projective (beat_yz[c]),
      .z          (cell_z[c]),
      .position   (y[c])
    );
  end

  // r2 = (4 CYL_RADIUS)^2
  for (genvar s = 0; s < 2; s++) begin : g_r2
    assign r2[s] = R2_W'({beat_radius[s], 2'b00} * {beat_radius[s], 2'b00});
  end

  // assemble the replay beat
  always_comb begin
    replay_next = '0;
    // A discarded event sends its token alone. Its end beat stays off the
    // rows, because a tile would take it for the next event's replay and
    // move that event's waiting axis into pass 2 too early.
    replay_next[REPLAY_FIRST_BIT] = beat_first & !current_discarded;
    replay_next[REPLAY_LAST_BIT] = beat_end & !current_discarded;
    replay_next[REPLAY_VALID_LSB +: CELLS] = beat_cell_valid;
    replay_next[REPLAY_SLOT_LSB +: CELLS] = beat_slot;
    for (int c = 0; c < CELLS; c++) begin
      replay_next[REPLAY_CELL_LSB + c * REPLAY_CELL_W + RCELL_E_OFF +: E_W] = beat_energy[c];
      replay_next[REPLAY_CELL_LSB + c * REPLAY_CELL_W + RCELL_X_OFF +: POS_W] = x[c];
      replay_next[REPLAY_CELL_LSB + c * REPLAY_CELL_W + RCELL_Y_OFF +: POS_W] = y[c];
    end
    for (int s = 0; s < 2; s++) begin
      replay_next[REPLAY_SLOT_INFO_LSB + s * REPLAY_SLOT_INFO_W + SLOT_CLOSE_OFF] = beat_close[s];
      replay_next[REPLAY_SLOT_INFO_LSB + s * REPLAY_SLOT_INFO_W + SLOT_Z_OFF +: Z_W] = beat_z[s];
      replay_next[REPLAY_SLOT_INFO_LSB + s * REPLAY_SLOT_INFO_W + SLOT_R2_OFF +: R2_W] = r2[s];
      replay_next[REPLAY_SLOT_INFO_LSB + s * REPLAY_SLOT_INFO_W + SLOT_PILEUP_OFF +: PILEUP_W] = beat_pileup[s];
    end
    if (beat_end) begin
      replay_next[REPLAY_SEQ_LSB +: SEQ_W] = current_sequence;
      replay_next[REPLAY_MALFORMED_BIT] = current_malformed;
      replay_next[REPLAY_CFG_CHANGED_BIT] = current_changed | cfg_write;
      replay_next[REPLAY_SEED_OVERFLOW_BIT] = current_overflow;
    end
  end

  // load the beat only while it may be non-zero
  always_ff @(posedge clk) begin
    if (rst | beat_busy | replay_busy)
      replay <= replay_next;
    if (rst) begin
      replay[REPLAY_FIRST_BIT] <= 1'b0;
      replay[REPLAY_LAST_BIT] <= 1'b0;
      replay[REPLAY_VALID_LSB +: CELLS] <= '0;
      replay[REPLAY_SLOT_LSB +: CELLS] <= '0;
      replay[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF] <= 1'b0;
      replay[REPLAY_SLOT_INFO_LSB + REPLAY_SLOT_INFO_W + SLOT_CLOSE_OFF] <= 1'b0;
    end
  end

  // send the token 16 cycles after the end beat
  always_ff @(posedge clk) begin
    if (rst) begin
      token_pending_q <= 1'b0;
      token_wait_q <= '0;
      token_valid <= 1'b0;
    end else begin
      token_valid <= token_pending_q & (token_wait_q == '0);
      if (beat_end) begin
        token_pending_q <= 1'b1;
        token_wait_q <= TOKEN_WAIT;
      end else if (token_pending_q) begin
        token_pending_q <= token_wait_q != '0;
        token_wait_q <= token_wait_q - TOKEN_W'(token_wait_q != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_end) begin
      token_sequence <= current_sequence;
      token_malformed <= current_malformed;
      token_changed <= current_changed | cfg_write;
      token_overflow <= current_overflow;
    end
  end

  // The check starts once the replay has seen its reset, before which its
  // state is undefined. The flag serves the check alone, so synthesis drops
  // it with the check.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // an accepted event always finds room in the queue
  always_ff @(posedge clk) begin
    if (!rst && checks_on)
      assert (!(close_valid && full && !close_discarded))
        else $error("egc_replay: an accepted event found the replay queue full");
  end

endmodule
