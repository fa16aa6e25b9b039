// Cluster word merger

module egc_merger
  import egc_pkg::*;
#(
  parameter int N_TILES = 14
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // east end of each row
  input  logic [CLUS_W-1:0] clus_row0,
  input  logic [CLUS_W-1:0] clus_row1,

  // east ports
  output logic              clus_valid,
  output logic [WORD_W-1:0] clus_data,
  output logic              clus_last
);

  localparam int DEPTH = N_TILES / 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int TOKEN_LSB = WORD_SEQ_LSB;
  localparam int TOKEN_W = WORD_SEED_OVERFLOW_BIT - WORD_SEQ_LSB + 1;
  localparam int LOW_W = WORD_SEQ_LSB;
  localparam int FIT_W = WORD_FITTED_BIT - WORD_FIT_HELD_BIT + 1;
  localparam int KEEP_W = LOW_W + FIT_W;

  // the east ends of the rows are tile registers
  logic [CLUS_W-1:0]   row_in [2];

  // Each row's words in a shift register, oldest at the far end. The
  // sequence and event flags are the same in every word of an event and
  // come from the token, so only the cluster's own fields are kept.
  logic [KEEP_W-1:0]   buffer_q [2][DEPTH];
  logic [COUNT_W-1:0]  count_q [2];
  logic [COUNT_W-1:0]  filled_q [2];
  logic [1:0]          token_q;
  logic [TOKEN_W-1:0]  token_fields_q;
  logic                turn_q;

  logic [1:0]          word_in;
  logic [1:0]          token_in;
  logic [1:0]          ready;
  logic [1:0]          shift;
  logic [1:0]          pop;
  logic                send;
  logic                empty_event;
  logic [COUNT_W:0]    total;
  logic                pick;
  logic                last;
  logic [KEEP_W-1:0]   kept;
  logic [WORD_W-1:0]   word;

  assign row_in[0] = clus_row0;
  assign row_in[1] = clus_row1;

  for (genvar row = 0; row < 2; row++) begin : g_in
    assign word_in[row] = row_in[row][CLUS_VALID_BIT];
    assign token_in[row] = row_in[row][CLUS_TOKEN_BIT];
    assign ready[row] = token_q[row] & (filled_q[row] == COUNT_W'(DEPTH));
  end

  // Once both tokens are in, pad each row until its oldest word is at the
  // end, then send the words alternately, row 0 first.
  assign send = ready[0] & ready[1];
  assign total = (COUNT_W + 1)'(count_q[0]) + (COUNT_W + 1)'(count_q[1]);
  assign empty_event = total == '0;
  assign pick = (turn_q & (count_q[1] != '0)) | (count_q[0] == '0);
  assign last = total <= (COUNT_W + 1)'(1);
  assign pop[0] = send & !empty_event & !pick;
  assign pop[1] = send & !empty_event & pick;

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic              row_clk;
    logic [KEEP_W-1:0] entry_q [DEPTH];

    assign shift[row] = (!token_q[row] & word_in[row])
                      | (token_q[row] & (filled_q[row] != COUNT_W'(DEPTH)))
                      | pop[row];

    egc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry_q[0] <= {row_in[row][CLUS_WORD_LSB + WORD_FIT_HELD_BIT +: FIT_W],
                     row_in[row][CLUS_WORD_LSB +: LOW_W]};
      for (int i = 1; i < DEPTH; i++)
        entry_q[i] <= entry_q[i - 1];
    end

    assign buffer_q[row] = entry_q;

    always_ff @(posedge clk) begin
      if (rst | (send & last)) begin
        count_q[row] <= '0;
        filled_q[row] <= '0;
        token_q[row] <= 1'b0;
      end else begin
        if (pop[row])
          count_q[row] <= count_q[row] - COUNT_W'(1);
        else if (!token_q[row] & word_in[row])
          count_q[row] <= count_q[row] + COUNT_W'(1);
        if (shift[row] & (filled_q[row] != COUNT_W'(DEPTH)))
          filled_q[row] <= filled_q[row] + COUNT_W'(1);
        if (token_in[row])
          token_q[row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (send & last))
      turn_q <= 1'b0;
    else if (send)
      turn_q <= !turn_q;
  end

  always_ff @(posedge clk) begin
    if (token_in[0])
      token_fields_q <= row_in[0][CLUS_WORD_LSB + TOKEN_LSB +: TOKEN_W];
  end

  // An event without a seed returns the token's fields with empty set.
  assign kept = empty_event ? '0 : buffer_q[pick][DEPTH - 1];

  always_comb begin
    word = '0;
    word[LOW_W-1:0] = kept[LOW_W-1:0];
    word[TOKEN_LSB +: TOKEN_W] = token_fields_q;
    word[WORD_EMPTY_BIT] = empty_event;
    word[WORD_FIT_HELD_BIT +: FIT_W] = kept[LOW_W +: FIT_W];
  end

  // East ports, 0 between words. clus_data is non-zero only with
  // clus_valid, so it is clocked only for a word and in the cycle after.
  always_ff @(posedge clk) begin
    if (rst) begin
      clus_valid <= 1'b0;
      clus_data <= '0;
      clus_last <= 1'b0;
    end else begin
      clus_valid <= send;
      clus_last <= send & last;
      if (send | clus_valid)
        clus_data <= send ? word : '0;
    end
  end

  // The checks start once the merger has seen its reset: until the reset
  // has come along the row its state is undefined. The flag serves the
  // checks alone, so synthesis drops it with them.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // the next event's words and tokens come after this one has left
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(send & (word_in[0] | word_in[1] | token_in[0] | token_in[1])))
        else $error("egc_merger: a word or token arrived while an event was being sent");
      assert (!(word_in[0] & (count_q[0] == COUNT_W'(DEPTH))) && !(word_in[1] & (count_q[1] == COUNT_W'(DEPTH))))
        else $error("egc_merger: more words in a row than its tiles");
    end
  end

endmodule
