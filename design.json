{
  "top": "gsu_top",
  "files": [
    "rtl/gsu_sync.v",
    "rtl/gsu_reset_sync.v",
    "rtl/gsu_clock_gate.v",
    "rtl/gsu_lzc16.v",
    "rtl/gsu_fp16_add.v",
    "rtl/gsu_fp16_scale.v",
    "rtl/gsu_weight.v",
    "rtl/gsu_sram.v",
    "rtl/gsu_bank_array.v",
    "rtl/gsu_bank_pipeline.v",
    "rtl/gsu_bank_station.v",
    "rtl/gsu_bank.v",
    "rtl/gsu_bus_register.v",
    "rtl/gsu_scatter_front.v",
    "rtl/gsu_core_control.v",
    "rtl/gsu_drain_fifo.v",
    "rtl/gsu_apb_regs.v",
    "rtl/gsu_config_core.v",
    "rtl/gsu_config.v",
    "rtl/gsu_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsu_tb",
    "files": [
      "tb/gsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=clear",
      "+test=dropped",
      "+test=fp16",
      "+test=resets",
      "+test=gaps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gsu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "gsu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/gsu_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
