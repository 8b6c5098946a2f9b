{
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "top": "ofe_tile",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_tile.sv",
    "rtl/ofe_tile_lane.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_sram_256x128.sv",
    "rtl/ofe_sram_256x64.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.962,
      "target_ns": 0.962
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "rtl/ofe_axi.sv",
      "rtl/ofe_axi_rowaddr.sv",
      "rtl/ofe_axi_rx.sv",
      "rtl/ofe_axi_write.sv",
      "rtl/ofe_regs.sv",
      "rtl/ofe_regs_core.sv",
      "rtl/ofe_reset_sync.sv",
      "rtl/ofe_sched.sv",
      "rtl/ofe_sram_256x32.sv",
      "rtl/ofe_tile_link.sv",
      "rtl/ofe_top.sv",
      "rtl/ofe_warp.sv",
      "rtl/ofe_warp_cache.sv",
      "rtl/ofe_warp_delay.sv",
      "rtl/ofe_warp_linearize.sv",
      "rtl/ofe_warp_mult.sv",
      "tb/ofe_tb.sv",
      "tb/ofe_tb_ahb_driver.sv",
      "tb/ofe_tb_axi_checker.sv",
      "tb/ofe_tb_axi_memory.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=omega"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ofe_tile.func.sdc"
    ]
  }
}
