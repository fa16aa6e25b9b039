// Register activity dump of the workload

`timescale 1ns/1ps

module power_dump_tb;

  egc_tb bench ();

  // mark the end, so that a cut dump can be told from a whole one
  final
    $display("power_dump_tb: finish at %0d ps", $rtoi($realtime * 1000.0 + 0.5));

  // dump the top's own units and one tile, leaving out the other tiles
  initial begin
    string path;
    if (!$value$plusargs("dump=%s", path))
      path = "power_dump.vcd";
    $display("power_dump_tb: dumping to %s", path);
    $dumpfile(path);
    $dumpvars(1, bench.dut);
    $dumpvars(0, bench.dut.u_rst_sync);
    $dumpvars(0, bench.dut.u_cfg_port);
    $dumpvars(0, bench.dut.u_regfile);
    $dumpvars(0, bench.dut.u_receiver);
    $dumpvars(0, bench.dut.u_seed_dispatch);
    $dumpvars(0, bench.dut.u_cell_map);
    $dumpvars(0, bench.dut.u_pileup);
    $dumpvars(0, bench.dut.u_replay);
    $dumpvars(0, bench.dut.u_merger);
    $dumpvars(0, bench.dut.g_row[0].g_column[0].u_tile);
  end

endmodule
