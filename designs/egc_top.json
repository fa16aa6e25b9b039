{
  "top": "egc_top",
  "files": [
    "rtl/pkg/egc_pkg.sv",
    "rtl/common/egc_sync.sv",
    "rtl/common/egc_clock_gate.sv",
    "rtl/common/egc_sram_256x64.sv",
    "rtl/tile/egc_divider.sv",
    "rtl/tile/egc_divider_operand.sv",
    "rtl/tile/egc_tile.sv",
    "rtl/tile/egc_tile_output.sv",
    "rtl/tile/egc_tile_pass1.sv",
    "rtl/tile/egc_tile_pass1_axes.sv",
    "rtl/tile/egc_tile_pass1_det.sv",
    "rtl/tile/egc_tile_pass1_fit.sv",
    "rtl/tile/egc_tile_pass1_link.sv",
    "rtl/tile/egc_tile_pass1_sums.sv",
    "rtl/tile/egc_tile_pass1_window.sv",
    "rtl/tile/egc_tile_pass2.sv",
    "rtl/tile/egc_tile_pass2_cell.sv",
    "rtl/top/egc_cell_map.sv",
    "rtl/top/egc_cfg_port.sv",
    "rtl/top/egc_merger.sv",
    "rtl/top/egc_pileup.sv",
    "rtl/top/egc_position.sv",
    "rtl/top/egc_receiver.sv",
    "rtl/top/egc_regfile.sv",
    "rtl/top/egc_register.sv",
    "rtl/top/egc_replay.sv",
    "rtl/top/egc_seed_dispatch.sv",
    "rtl/top/egc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.89285,
      "target_ns": 0.89285
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egc_tb",
    "files": [
      "tb/egc_tb_cfg_check.sv",
      "tb/egc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=findings",
      "+test=fits",
      "+test=malformed",
      "+test=replay_queue",
      "+test=late_replay",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_order",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/egc_model.py",
  "macros": [
    "fakeram_256x64",
    "egc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/egc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
