// Register port checks

`timescale 1ns/1ps

module egc_tb_cfg_check (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output int          errors,
  output int          slowest_ack,
  output int          slowest_drop
);

  localparam int ACK_LIMIT = 12;
  localparam int DROP_LIMIT = 8;

  typedef enum int {IDLE, WAIT_ACK, ACKED, WAIT_DROP} phase_t;

  phase_t phase = IDLE;
  bit reading = 1'b0;
  bit late = 1'b0;
  int count = 0;
  int core_resets = 0;
  int core_resets_seen = 0;

  initial begin
    errors = 0;
    slowest_ack = 0;
    slowest_drop = 0;
  end

  // A core reset can be shorter than a clk_cfg cycle, so count its edges.
  always @(negedge rst_core_n) core_resets = core_resets + 1;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("[%0t] CFG ERROR: %s (cfg_req %b cfg_we %b cfg_ack %b cfg_rdata %h)",
             $time, text, cfg_req, cfg_we, cfg_ack, cfg_rdata);
  endtask

  always @(posedge clk_cfg) begin
    if (rst_cfg_n !== 1'b1) begin
      phase = IDLE;
      reading = 1'b0;
    end else begin
      // time the phase, restarting after a core reset
      if (core_resets != core_resets_seen || rst_core_n !== 1'b1) begin
        core_resets_seen = core_resets;
        count = 0;
      end else begin
        count = count + 1;
      end

      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack unknown");

      case (phase)
        IDLE: begin
          if (cfg_ack === 1'b1)
            fail("cfg_ack high with no request open");
          if (cfg_req === 1'b1) begin
            phase = WAIT_ACK;
            reading = (cfg_we === 1'b0);
            count = 0;
            late = 1'b0;
          end
        end
        WAIT_ACK: begin
          if (cfg_ack === 1'b1) begin
            phase = ACKED;
            if (count > slowest_ack)
              slowest_ack = count;
          end else if (count >= ACK_LIMIT && !late) begin
            late = 1'b1;
            fail($sformatf("no cfg_ack within %0d clk_cfg cycles of cfg_req", ACK_LIMIT));
          end
        end
        ACKED: begin
          if (cfg_req === 1'b0) begin
            phase = WAIT_DROP;
            count = 0;
            late = 1'b0;
          end
          if (cfg_ack === 1'b0) begin
            fail("cfg_ack fell while cfg_req was high");
            phase = IDLE;
          end
        end
        WAIT_DROP: begin
          if (cfg_ack === 1'b0) begin
            phase = IDLE;
            if (count > slowest_drop)
              slowest_drop = count;
          end else if (count >= DROP_LIMIT && !late) begin
            late = 1'b1;
            fail($sformatf("cfg_ack still high %0d clk_cfg cycles after cfg_req fell", DROP_LIMIT));
          end
        end
        default: phase = IDLE;
      endcase

      // allow read data only while a read is acknowledged
      if (!(reading && cfg_ack === 1'b1 && (phase == ACKED || phase == WAIT_DROP))
          && cfg_rdata !== 32'h0)
        fail("cfg_rdata not 0 outside a read's acknowledge");
      if (phase == IDLE)
        reading = 1'b0;
    end
  end

endmodule
