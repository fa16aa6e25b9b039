// Tile cluster word output

module egc_tile_output
  import egc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // west-edge cluster register
  input  logic [CLUS_W-1:0] clus,

  // this tile's word
  input  logic              word_done,
  input  logic [WORD_W-1:0] word,

  // input of the east-edge cluster register
  output logic [CLUS_W-1:0] clus_next
);

  // sequence, empty and the event flags, as a token carries them
  localparam int TOKEN_LSB = CLUS_WORD_LSB + WORD_SEQ_LSB;
  localparam int TOKEN_W = WORD_SEED_OVERFLOW_BIT - WORD_SEQ_LSB + 1;

  logic               token;
  logic               insert;
  logic               word_ready;
  logic               token_held;
  logic [TOKEN_W-1:0] token_fields;

  assign token = clus[CLUS_TOKEN_BIT];
  assign insert = token && word_ready;

  // word waits for its event's token, which then waits one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
      token_held <= 1'b0;
    end else begin
      word_ready <= word_done || (word_ready && !insert);
      token_held <= insert;
    end
  end

  // Sample the token fields at an insertion. They are read only in the
  // cycle after it, when they hold the delayed token.
  always_ff @(posedge clk) begin
    if (insert) begin
      token_fields <= clus[TOKEN_LSB +: TOKEN_W];
    end
  end

  // put the word in the token's cycle and the token after it
  always_comb begin
    clus_next = clus;
    if (token_held) begin
      clus_next = '0;
      clus_next[CLUS_TOKEN_BIT] = 1'b1;
      clus_next[TOKEN_LSB +: TOKEN_W] = token_fields;
    end else if (insert) begin
      clus_next = '0;
      clus_next[CLUS_VALID_BIT] = 1'b1;
      clus_next[CLUS_WORD_LSB +: WORD_W] = word;
    end
  end

endmodule
