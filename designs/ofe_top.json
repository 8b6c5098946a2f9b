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
  "top": "ofe_top",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_axi.sv",
    "rtl/ofe_axi_rowaddr.sv",
    "rtl/ofe_axi_rx.sv",
    "rtl/ofe_axi_write.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_regs.sv",
    "rtl/ofe_regs_core.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_sched.sv",
    "rtl/ofe_sram_256x128.sv",
    "rtl/ofe_sram_256x32.sv",
    "rtl/ofe_sram_256x64.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_tile.sv",
    "rtl/ofe_tile_lane.sv",
    "rtl/ofe_tile_link.sv",
    "rtl/ofe_top.sv",
    "rtl/ofe_warp.sv",
    "rtl/ofe_warp_cache.sv",
    "rtl/ofe_warp_delay.sv",
    "rtl/ofe_warp_linearize.sv",
    "rtl/ofe_warp_mult.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.962,
      "target_ns": 0.962
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb.sv",
      "tb/ofe_tb_ahb_driver.sv",
      "tb/ofe_tb_axi_checker.sv",
      "tb/ofe_tb_axi_memory.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency300",
      "+test=flow40",
      "+test=ramp",
      "+test=edges",
      "+test=gradient",
      "+test=omega",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi_error"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "ofe_tile"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ofe_top.func.sdc"
    ]
  }
}
