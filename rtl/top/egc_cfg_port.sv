// Register port crossing

module egc_cfg_port (
  // clk_cfg side
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // clk_core side
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // clk_cfg side
  logic        cfg_rst_n;
  logic        req_in;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [31:0] wdata_in;
  logic        request_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_seen;
  logic        raise;

  // clk_core side
  logic        cfg_released;
  logic        request_seen;
  logic        armed;
  logic        ack_q;
  logic [31:0] rdata_q;

  // reset of the clk_cfg side
  egc_sync u_rst_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (cfg_rst_n)
  );

  // input registers
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n)
      req_in <= 1'b0;
    else
      req_in <= cfg_req;
  end

  always_ff @(posedge clk_cfg) begin
    we_in <= cfg_we;
    addr_in <= cfg_addr;
    wdata_in <= cfg_wdata;
  end

  // Raise the request only while the acknowledge is seen low, also after a
  // reset of this side, so that a transfer the core side still holds is
  // never made twice.
  assign raise = req_in & !request_q & !ack_seen & !cfg_ack;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n)
      request_q <= 1'b0;
    else if (raise)
      request_q <= 1'b1;
    else if (request_q & ack_seen & !req_in)
      request_q <= 1'b0;
  end

  // address and data stay put from the request's rise to the next one
  always_ff @(posedge clk_cfg) begin
    if (raise) begin
      we_q <= we_in;
      addr_q <= addr_in;
      wdata_q <= wdata_in;
    end
  end

  egc_sync u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_q),
    .q   (ack_seen)
  );

  // acknowledge only a request of this side; read data only after a read
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (ack_seen & request_q & !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= we_q ? '0 : rdata_q;
    end else if (!ack_seen) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end
  end

  // clk_core side
  egc_sync u_request_sync (
    .clk (clk_core),
    .d   (request_q),
    .q   (request_seen)
  );

  // Watch the rst_cfg_n pin itself, not the clk_cfg side's reset flops,
  // which hold random values until clk_cfg has run.
  egc_sync u_cfg_reset_sync (
    .clk (clk_core),
    .d   (rst_cfg_n),
    .q   (cfg_released)
  );

  // Arm once the clk_cfg side is out of reset and its request has been seen
  // low since then, because the request flop can come up high at power-up
  // or after scan. The core reset leaves armed alone, so that a request
  // raised during a core reset is still served once after it.
  always_ff @(posedge clk_core) begin
    if (!cfg_released)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;
  end

  assign access = request_seen & armed & !ack_q & !rst_core;
  assign access_write = we_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

  // The core reset clears the acknowledge and the read data only while the
  // request is low, so a transfer acknowledged before it completes.
  always_ff @(posedge clk_core) begin
    if (rst_core & !request_seen)
      ack_q <= 1'b0;
    else if (access)
      ack_q <= 1'b1;
    else if (!request_seen)
      ack_q <= 1'b0;
  end

  // Clock the read data only for a read or to clear a non-zero value,
  // because it stands at 0 between reads. The core reset needs no branch of
  // its own, since access is low during it and a clear while the request is
  // low is all that the reset does here.
  always_ff @(posedge clk_core) begin
    if (access)
      rdata_q <= access_write ? '0 : access_rdata;
    else if (!request_seen & (rdata_q != '0))
      rdata_q <= '0;
  end

endmodule
