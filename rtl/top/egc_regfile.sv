// Register file

module egc_regfile
  import egc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // accesses from the port
  input  logic                          access,
  input  logic                          access_write,
  input  logic [7:0]                    access_addr,
  input  logic [31:0]                   access_wdata,
  output logic [31:0]                   access_rdata,

  // a write that changes the configuration
  output logic                          cfg_write,

  // stream errors
  input  logic [7:0]                    status_set,

  // configuration
  output logic [E_W-1:0]                seed_thresh,
  output logic [E_W-1:0]                link_thresh,
  output logic [E_W-1:0]                pileup_thresh,
  output logic [5:0]                    seed_layers,
  output logic [PROJ_W-1:0]             seed_excl,
  output logic [N_LAYERS*Z_W-1:0]       layer_z,
  output logic [N_LAYERS*WINDOW_W-1:0]  link_window,
  output logic [N_LAYERS*RADIUS_W-1:0]  cyl_radius,
  output logic [N_LAYERS*16-1:0]        cyl_area,
  output logic [N_LAYERS*16-1:0]        inv_area
);

  localparam int AREA_W = 16;

  // register map
  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_SEED_THRESH = 8'h01;
  localparam logic [7:0] ADDR_LINK_THRESH = 8'h02;
  localparam logic [7:0] ADDR_PILEUP_THRESH = 8'h03;
  localparam logic [7:0] ADDR_SEED_LAYERS = 8'h04;
  localparam logic [7:0] ADDR_SEED_EXCL = 8'h05;
  localparam logic [2:0] TABLE_LAYER_Z = 3'd1;
  localparam logic [2:0] TABLE_LINK_WINDOW = 3'd2;
  localparam logic [2:0] TABLE_CYL_RADIUS = 3'd3;
  localparam logic [2:0] TABLE_CYL_AREA = 3'd4;
  localparam logic [2:0] TABLE_INV_AREA = 3'd5;

  logic       write;
  logic [2:0] table_select;
  logic [4:0] entry;
  logic       mapped;
  logic [7:0] status_q;
  logic [7:0] status_clear;

  assign write = access & access_write;
  assign table_select = access_addr[7:5];
  assign entry = access_addr[4:0];

  // STATUS, write 1 to clear; a new error wins
  assign status_clear = (write & (access_addr == ADDR_STATUS)) ? access_wdata[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (rst)
      status_q <= '0;
    else
      status_q <= (status_q & ~status_clear) | status_set;
  end

  // scalar registers
  egc_register #(.WIDTH(E_W), .RESET(E_W'(160))) u_seed_thresh (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (write & (access_addr == ADDR_SEED_THRESH)),
    .data    (access_wdata[E_W-1:0]),
    .q       (seed_thresh)
  );

  egc_register #(.WIDTH(E_W), .RESET(E_W'(16))) u_link_thresh (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (write & (access_addr == ADDR_LINK_THRESH)),
    .data    (access_wdata[E_W-1:0]),
    .q       (link_thresh)
  );

  egc_register #(.WIDTH(E_W), .RESET(E_W'(8))) u_pileup_thresh (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (write & (access_addr == ADDR_PILEUP_THRESH)),
    .data    (access_wdata[E_W-1:0]),
    .q       (pileup_thresh)
  );

  egc_register #(.WIDTH(6), .RESET(6'd4)) u_seed_layers (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (write & (access_addr == ADDR_SEED_LAYERS)),
    .data    (access_wdata[5:0]),
    .q       (seed_layers)
  );

  egc_register #(.WIDTH(PROJ_W), .RESET(PROJ_W'(164))) u_seed_excl (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (write & (access_addr == ADDR_SEED_EXCL)),
    .data    (access_wdata[PROJ_W-1:0]),
    .q       (seed_excl)
  );

  // per-layer tables
  for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_layer
    logic select;

    assign select = write & (entry == 5'(layer));

    egc_register #(.WIDTH(Z_W), .RESET(Z_W'(3200 + 40 * layer))) u_layer_z (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (select & (table_select == TABLE_LAYER_Z)),
      .data    (access_wdata[Z_W-1:0]),
      .q       (layer_z[layer * Z_W +: Z_W])
    );

    egc_register #(.WIDTH(WINDOW_W), .RESET(WINDOW_W'(80))) u_link_window (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (select & (table_select == TABLE_LINK_WINDOW)),
      .data    (access_wdata[WINDOW_W-1:0]),
      .q       (link_window[layer * WINDOW_W +: WINDOW_W])
    );

    egc_register #(.WIDTH(RADIUS_W), .RESET(RADIUS_W'(30))) u_cyl_radius (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (select & (table_select == TABLE_CYL_RADIUS)),
      .data    (access_wdata[RADIUS_W-1:0]),
      .q       (cyl_radius[layer * RADIUS_W +: RADIUS_W])
    );

    egc_register #(.WIDTH(AREA_W), .RESET(AREA_W'(256))) u_cyl_area (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (select & (table_select == TABLE_CYL_AREA)),
      .data    (access_wdata[AREA_W-1:0]),
      .q       (cyl_area[layer * AREA_W +: AREA_W])
    );

    egc_register #(.WIDTH(AREA_W), .RESET(AREA_W'(256))) u_inv_area (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (select & (table_select == TABLE_INV_AREA)),
      .data    (access_wdata[AREA_W-1:0]),
      .q       (inv_area[layer * AREA_W +: AREA_W])
    );
  end

  // read data; unmapped addresses read 0
  always_comb begin
    access_rdata = '0;
    case (table_select)
      3'd0: begin
        case (entry)
          5'd0: access_rdata[7:0] = status_q;
          5'd1: access_rdata[E_W-1:0] = seed_thresh;
          5'd2: access_rdata[E_W-1:0] = link_thresh;
          5'd3: access_rdata[E_W-1:0] = pileup_thresh;
          5'd4: access_rdata[5:0] = seed_layers;
          5'd5: access_rdata[PROJ_W-1:0] = seed_excl;
          default: access_rdata = '0;
        endcase
      end
      TABLE_LAYER_Z: access_rdata[Z_W-1:0] = layer_z[entry * Z_W +: Z_W];
      TABLE_LINK_WINDOW: access_rdata[WINDOW_W-1:0] = link_window[entry * WINDOW_W +: WINDOW_W];
      TABLE_CYL_RADIUS: access_rdata[RADIUS_W-1:0] = cyl_radius[entry * RADIUS_W +: RADIUS_W];
      TABLE_CYL_AREA: access_rdata[AREA_W-1:0] = cyl_area[entry * AREA_W +: AREA_W];
      TABLE_INV_AREA: access_rdata[AREA_W-1:0] = inv_area[entry * AREA_W +: AREA_W];
      default: access_rdata = '0;
    endcase
  end

  // Only a write to a mapped register other than STATUS can change a result.
  assign mapped = (table_select == 3'd0) ? ((entry >= 5'd1) & (entry <= 5'd5))
                                         : ((table_select >= TABLE_LAYER_Z) & (table_select <= TABLE_INV_AREA));

  always_ff @(posedge clk) begin
    if (rst)
      cfg_write <= 1'b0;
    else
      cfg_write <= write & mapped;
  end

endmodule
