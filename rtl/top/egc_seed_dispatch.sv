// Seed choice and tags

module egc_seed_dispatch
  import egc_pkg::*;
#(
  parameter int N_TILES = 14
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // registers
  input  logic                        cfg_write,
  input  logic [E_W-1:0]              seed_thresh,
  input  logic [5:0]                  seed_layers,
  input  logic [PROJ_W-1:0]           seed_excl,
  output logic                        status_overflow,

  // held beat and close record
  input  logic                        hold_valid,
  input  logic                        hold_live,
  input  logic                        hold_first,
  input  logic                        hold_last,
  input  logic [1:0]                  hold_keep,
  input  logic [CELL_MASKED_BIT:0]    hold_cell0,
  input  logic [CELL_MASKED_BIT:0]    hold_cell1,
  input  logic                        hold_set,
  input  logic [10:0]                 hold_count,
  input  logic                        hold_malformed,
  input  logic                        hold_changed,
  input  logic                        hold_discarded,

  // tags of each row, live beat bits 40:4, in step with the receiver's live beat
  output logic [LIVE_LINK_THRESH_LSB-1:LIVE_SEED_VALID_BIT] tag_row0,
  output logic [LIVE_LINK_THRESH_LSB-1:LIVE_SEED_VALID_BIT] tag_row1,

  // close record with the event's seed_overflow
  output logic                        close_valid,
  output logic                        close_set,
  output logic [10:0]                 close_count,
  output logic                        close_malformed,
  output logic                        close_changed,
  output logic                        close_overflow,
  output logic                        close_discarded
);

  localparam int TAG_LSB = LIVE_SEED_VALID_BIT;
  localparam int TAG_W = LIVE_LINK_THRESH_LSB - TAG_LSB;
  localparam int COUNT_W = $clog2(N_TILES + 1);
  localparam int INDEX_W = 4;
  localparam int BOUND_W = PROJ_W + 2;
  localparam logic signed [BOUND_W-1:0] PROJ_MIN = -(BOUND_W'(1) <<< (PROJ_W - 1));
  localparam logic signed [BOUND_W-1:0] PROJ_MAX = (BOUND_W'(1) <<< (PROJ_W - 1)) - BOUND_W'(1);

  // a seed's place
  typedef struct packed {
    logic [PROJ_W-1:0] xz;
    logic [PROJ_W-1:0] yz;
  } point_t;

  // window bounds: xz low, xz high, yz low, yz high
  typedef struct packed {
    logic [PROJ_W-1:0] x_low;
    logic [PROJ_W-1:0] x_high;
    logic [PROJ_W-1:0] y_low;
    logic [PROJ_W-1:0] y_high;
  } bounds_t;

  // held beat
  logic [PROJ_W-1:0]  h_xz [2];
  logic [PROJ_W-1:0]  h_yz [2];
  point_t             h_point [2];
  bounds_t            h_bounds [2];
  logic [1:0]         h_seed_layer;
  logic [1:0]         h_candidate;
  logic [1:0]         h_stored;
  logic [1:0]         h_pair [2];
  logic               h_lane_pair;
  logic               h_first;

  // seed store
  point_t             store [N_TILES];
  logic [COUNT_W-1:0] count_q;
  logic               overflow_q;
  logic [1:0]         taken_q;

  // decision stage
  logic               s1_first;
  logic [1:0]         s1_candidate;
  logic [1:0]         s1_stored;
  logic [1:0]         s1_pair [2];
  logic               s1_lane_pair;
  logic [PROJ_W-1:0]  s1_xz [2];
  logic [PROJ_W-1:0]  s1_yz [2];
  logic               s1_close;
  logic               s1_set;
  logic [10:0]        s1_count;
  logic               s1_malformed;
  logic               s1_changed;
  logic               s1_discarded;

  logic [COUNT_W-1:0] count0;
  logic [COUNT_W-1:0] count1;
  logic               excluded0;
  logic               excluded1;
  logic               free0;
  logic               free1;
  logic               take0;
  logic               take1;
  logic               overflow;
  logic               overflow_now;
  logic [COUNT_W-1:0] count_next;
  point_t             s1_point [2];
  point_t             first_point;
  point_t             even_point;
  point_t             odd_point;
  logic [N_TILES-1:0] store_write;
  logic [TAG_W-1:0]   tag_next [2];

  function automatic logic [PROJ_W-1:0] low_bound(input logic [PROJ_W-1:0] value,
                                                  input logic [PROJ_W-1:0] excl);
    logic signed [BOUND_W-1:0] sum;
    sum = BOUND_W'($signed(value)) - $signed({2'b00, excl});
    return (sum < PROJ_MIN) ? PROJ_MIN[PROJ_W-1:0] : sum[PROJ_W-1:0];
  endfunction

  function automatic logic [PROJ_W-1:0] high_bound(input logic [PROJ_W-1:0] value,
                                                   input logic [PROJ_W-1:0] excl);
    logic signed [BOUND_W-1:0] sum;
    sum = BOUND_W'($signed(value)) + $signed({2'b00, excl});
    return (sum > PROJ_MAX) ? PROJ_MAX[PROJ_W-1:0] : sum[PROJ_W-1:0];
  endfunction

  function automatic logic in_window(input point_t point, input bounds_t bounds);
    return ($signed(point.xz) >= $signed(bounds.x_low)) && ($signed(point.xz) <= $signed(bounds.x_high))
        && ($signed(point.yz) >= $signed(bounds.y_low)) && ($signed(point.yz) <= $signed(bounds.y_high));
  endfunction

  // candidates of the held beat and their windows
  assign h_xz[0] = hold_cell0[CELL_XZ_LSB +: PROJ_W];
  assign h_xz[1] = hold_cell1[CELL_XZ_LSB +: PROJ_W];
  assign h_yz[0] = hold_cell0[CELL_YZ_LSB +: PROJ_W];
  assign h_yz[1] = hold_cell1[CELL_YZ_LSB +: PROJ_W];
  assign h_first = hold_live & hold_first;
  assign h_point[0] = {h_xz[0], h_yz[0]};
  assign h_point[1] = {h_xz[1], h_yz[1]};

  assign h_seed_layer[0] = hold_keep[0] & !hold_cell0[CELL_MASKED_BIT]
                         & ({1'b0, hold_cell0[CELL_LAYER_LSB +: LAYER_W]} < seed_layers);
  assign h_seed_layer[1] = hold_keep[1] & !hold_cell1[CELL_MASKED_BIT]
                         & ({1'b0, hold_cell1[CELL_LAYER_LSB +: LAYER_W]} < seed_layers);
  assign h_candidate[0] = hold_live & h_seed_layer[0] & (hold_cell0[CELL_E_LSB +: E_W] > seed_thresh);
  assign h_candidate[1] = hold_live & h_seed_layer[1] & (hold_cell1[CELL_E_LSB +: E_W] > seed_thresh);

  for (genvar lane = 0; lane < 2; lane++) begin : g_bounds
    assign h_bounds[lane].x_low = low_bound(h_xz[lane], seed_excl);
    assign h_bounds[lane].x_high = high_bound(h_xz[lane], seed_excl);
    assign h_bounds[lane].y_low = low_bound(h_yz[lane], seed_excl);
    assign h_bounds[lane].y_high = high_bound(h_yz[lane], seed_excl);
  end

  // Look for stored seeds in each candidate's window a cycle ahead. The
  // store then holds the seeds of all beats but the one being decided, which
  // the pair bits cover. The store belongs to the previous event while the
  // decision stage or the held beat is an event's first beat.
  always_comb begin
    h_stored = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < N_TILES; j++) begin
        if (COUNT_W'(j) < count_q && in_window(store[j], h_bounds[lane]))
          h_stored[lane] = 1'b1;
      end
    end
    h_stored = h_stored & {2{!s1_first & !h_first}};
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_pair
    assign h_pair[lane][0] = !h_first & in_window(s1_point[0], h_bounds[lane]);
    assign h_pair[lane][1] = !h_first & in_window(s1_point[1], h_bounds[lane]);
  end

  // the window is symmetric, so lane 0 in lane 1's window will do
  assign h_lane_pair = in_window(h_point[0], h_bounds[1]);

  assign s1_point[0] = {s1_xz[0], s1_yz[0]};
  assign s1_point[1] = {s1_xz[1], s1_yz[1]};

  // decision stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_first <= 1'b0;
      s1_candidate <= '0;
      s1_close <= 1'b0;
    end else begin
      s1_first <= h_first;
      s1_candidate <= h_candidate;
      s1_close <= hold_valid & hold_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_stored <= h_stored;
    s1_pair <= h_pair;
    s1_lane_pair <= h_lane_pair;
  end

  // A lane's place is read only with its s1_candidate bit, so it is loaded
  // only for an unmasked cell of a seed layer.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst | h_seed_layer[lane]) begin
        s1_xz[lane] <= h_xz[lane];
        s1_yz[lane] <= h_yz[lane];
      end
    end
  end

  // The close record is read only with close_valid, so it is loaded only
  // on an event's last beat.
  always_ff @(posedge clk) begin
    if (rst | hold_last) begin
      s1_set <= hold_set;
      s1_count <= hold_count;
      s1_malformed <= hold_malformed;
      s1_changed <= hold_changed | cfg_write;
      s1_discarded <= hold_discarded;
    end
  end

  // accept seeds in stream order
  assign count0 = s1_first ? '0 : count_q;
  assign excluded0 = s1_stored[0] | (s1_pair[0][0] & taken_q[0]) | (s1_pair[0][1] & taken_q[1]);
  assign free0 = s1_candidate[0] & !excluded0;
  assign take0 = free0 & (count0 < COUNT_W'(N_TILES));
  assign excluded1 = s1_stored[1] | (s1_pair[1][0] & taken_q[0]) | (s1_pair[1][1] & taken_q[1])
                   | (take0 & s1_lane_pair);
  assign free1 = s1_candidate[1] & !excluded1;
  assign count1 = count0 + COUNT_W'(take0);
  assign take1 = free1 & (count1 < COUNT_W'(N_TILES));
  assign count_next = count1 + COUNT_W'(take1);
  assign overflow = (free0 & !take0) | (free1 & !take1);
  assign overflow_now = (s1_first ? 1'b0 : overflow_q) | overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      overflow_q <= 1'b0;
      taken_q <= '0;
      status_overflow <= 1'b0;
    end else begin
      count_q <= count_next;
      overflow_q <= overflow_now;
      taken_q <= {take1, take0};
      status_overflow <= overflow;
    end
  end

  // Store seed k in entry k. Two seeds of one beat land in entries of
  // opposite parity, so each parity has a single data source.
  assign first_point = take0 ? s1_point[0] : s1_point[1];
  assign even_point = count0[0] ? s1_point[1] : first_point;
  assign odd_point = count0[0] ? first_point : s1_point[1];

  for (genvar j = 0; j < N_TILES; j++) begin : g_store
    logic   store_clk;
    point_t entry_q;

    assign store_write[j] = ((take0 | take1) & (count0 == COUNT_W'(j)))
                          | (take0 & take1 & (count1 == COUNT_W'(j)));

    egc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write[j]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      entry_q <= (j % 2 == 0) ? even_point : odd_point;
    end

    assign store[j] = entry_q;
  end

  // tag each row: an even seed goes to row 0, an odd one to row 1
  for (genvar row = 0; row < 2; row++) begin : g_tag
    logic from0;
    logic from1;
    logic [INDEX_W-1:0] index;

    assign from0 = take0 & (count0[0] == 1'(row));
    assign from1 = take1 & (count1[0] == 1'(row));
    assign index = from1 ? count1[INDEX_W-1:0] : count0[INDEX_W-1:0];

    always_comb begin
      tag_next[row] = '0;
      if (from0 | from1) begin
        tag_next[row][LIVE_SEED_VALID_BIT - TAG_LSB] = 1'b1;
        tag_next[row][LIVE_SEED_LANE_BIT - TAG_LSB] = from1;
        tag_next[row][LIVE_SEED_COLUMN_LSB - TAG_LSB +: LIVE_SEED_COLUMN_W] = index[INDEX_W-1:1];
        tag_next[row][LIVE_SEED_INDEX_LSB - TAG_LSB +: INDEX_W] = index;
        tag_next[row][LIVE_SEED_XZ_LSB - TAG_LSB +: PROJ_W] = from1 ? s1_xz[1] : s1_xz[0];
        tag_next[row][LIVE_SEED_YZ_LSB - TAG_LSB +: PROJ_W] = from1 ? s1_yz[1] : s1_yz[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_row0 <= '0;
      tag_row1 <= '0;
      close_valid <= 1'b0;
    end else begin
      tag_row0 <= tag_next[0];
      tag_row1 <= tag_next[1];
      close_valid <= s1_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | s1_close) begin
      close_set <= s1_set;
      close_count <= s1_count;
      close_malformed <= s1_malformed;
      close_changed <= s1_changed | cfg_write;
      close_overflow <= overflow_now & !s1_discarded;
      close_discarded <= s1_discarded;
    end
  end

endmodule
