rtl/pkg/egc_pkg.sv
rtl/common/egc_sync.sv
rtl/common/egc_clock_gate.sv
rtl/common/egc_sram_256x64.sv
rtl/tile/egc_divider.sv
rtl/tile/egc_divider_operand.sv
rtl/tile/egc_tile.sv
rtl/tile/egc_tile_output.sv
rtl/tile/egc_tile_pass1.sv
rtl/tile/egc_tile_pass1_axes.sv
rtl/tile/egc_tile_pass1_det.sv
rtl/tile/egc_tile_pass1_fit.sv
rtl/tile/egc_tile_pass1_link.sv
rtl/tile/egc_tile_pass1_sums.sv
rtl/tile/egc_tile_pass1_window.sv
rtl/tile/egc_tile_pass2.sv
rtl/tile/egc_tile_pass2_cell.sv
rtl/top/egc_cell_map.sv
rtl/top/egc_cfg_port.sv
rtl/top/egc_merger.sv
rtl/top/egc_pileup.sv
rtl/top/egc_position.sv
rtl/top/egc_receiver.sv
rtl/top/egc_regfile.sv
rtl/top/egc_register.sv
rtl/top/egc_replay.sv
rtl/top/egc_seed_dispatch.sv
rtl/top/egc_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/egc_tb_cfg_check.sv
tb/egc_tb.sv
