// Ping-pong cell map

module egc_cell_map
  import egc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // held beat
  input  logic                          hold_live,
  input  logic                          hold_last,
  input  logic [1:0]                    hold_keep,
  input  logic [1:0]                    hold_new_run,
  input  logic [CELL_MASKED_BIT:0]      hold_cell0,
  input  logic [CELL_MASKED_BIT:0]      hold_cell1,
  input  logic [9:0]                    hold_index,
  input  logic                          hold_set,

  // replay reads, one row of the four banks of a set
  input  logic                          read_enable,
  input  logic                          read_set,
  input  logic [7:0]                    read_row,
  output logic [4*(MAP_RUN_END_BIT+1)-1:0] read_data
);

  localparam int BANKS = 4;
  localparam int MAP_WORD_W = MAP_RUN_END_BIT + 1;
  localparam int INDEX_W = 10;
  localparam int ROW_W = 8;

  // cell waiting for the next one, which tells its run end
  logic                     pending_valid;
  logic [INDEX_W-1:0]       pending_index;
  logic [CELL_MASKED_BIT:0] pending_cell;
  logic                     pending_set;
  logic                     flush_q;

  // two write ports: the pending cell, and lane 0 when lane 1 follows it
  logic                     older_valid;
  logic [INDEX_W-1:0]       older_index;
  logic [MAP_WORD_W-1:0]        older_word;
  logic                     newer_valid;
  logic [INDEX_W-1:0]       newer_index;
  logic [MAP_WORD_W-1:0]        newer_word;
  logic                     take0;
  logic                     take1;

  // bank write ports
  logic [BANKS-1:0]         write_enable;
  logic                     write_set;
  logic [ROW_W-1:0]         write_row [BANKS];
  logic [MAP_WORD_W-1:0]        write_word [BANKS];

  logic [CELL_W-1:0]        rdata [2*BANKS];

  assign take0 = hold_live & hold_keep[0];
  assign take1 = hold_live & hold_keep[1];

  // The last cell of an event is written in the cycle after its last beat.
  // That cycle holds no cell of the same set, because the next accepted
  // event starts at least 48 cycles later.
  assign older_valid = pending_valid & (take0 | flush_q);
  assign older_index = pending_index;
  assign older_word = {flush_q | hold_new_run[0], pending_cell};
  assign newer_valid = take1;
  assign newer_index = hold_index;
  assign newer_word = {hold_new_run[1], hold_cell0};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      pending_valid <= take0 | (pending_valid & !flush_q);
      flush_q <= hold_live & hold_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take1) begin
      pending_index <= hold_index + INDEX_W'(1);
      pending_cell <= hold_cell1;
    end else if (take0) begin
      pending_index <= hold_index;
      pending_cell <= hold_cell0;
    end
    if (take0)
      pending_set <= hold_set;
  end

  // route each port to its bank, never both to one
  assign write_set = older_valid ? pending_set : hold_set;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic older_here;
    logic newer_here;

    assign older_here = older_valid & (older_index[1:0] == 2'(bank));
    assign newer_here = newer_valid & (newer_index[1:0] == 2'(bank));
    assign write_enable[bank] = older_here | newer_here;
    assign write_row[bank] = older_here ? older_index[INDEX_W-1:2] : newer_index[INDEX_W-1:2];
    assign write_word[bank] = older_here ? older_word : newer_word;
  end

  // eight SRAMs: set A in 0 to 3, set B in 4 to 7
  for (genvar ram = 0; ram < 2 * BANKS; ram++) begin : g_ram
    localparam int SET = ram / BANKS;
    localparam int BANK = ram % BANKS;

    logic reading;
    logic writing;

    assign reading = read_enable & (read_set == 1'(SET));
    assign writing = write_enable[BANK] & (write_set == 1'(SET)) & !reading;

    egc_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (reading | writing),
      .write   (writing),
      .addr    (reading ? read_row : write_row[BANK]),
      .wdata   ({{(CELL_W - MAP_WORD_W){1'b0}}, write_word[BANK]}),
      .rdata   (rdata[ram])
    );
  end

  // The checks start once the cell map has seen its reset, before which its
  // state is undefined. The flag serves the checks alone, so synthesis drops
  // it with them.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // the schedule keeps a flush apart from new cells and reads apart from writes
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(flush_q & pending_valid & take0))
        else $error("egc_cell_map: a cell arrived while the last cell of an event was being written");
      assert (!(read_enable & (|write_enable) & (read_set == write_set)))
        else $error("egc_cell_map: a set was read and written in one cycle");
    end
  end

  // The replay keeps its set for the whole replay, so the set of a read
  // still selects its data one cycle later.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    assign read_data[bank * MAP_WORD_W +: MAP_WORD_W] = read_set ? rdata[BANKS + bank][MAP_WORD_W-1:0]
                                                         : rdata[bank][MAP_WORD_W-1:0];
  end

endmodule
