{
  "top": "gsu_bank",
  "files": [
    "rtl/gsu_clock_gate.v",
    "rtl/gsu_lzc16.v",
    "rtl/gsu_fp16_add.v",
    "rtl/gsu_fp16_scale.v",
    "rtl/gsu_weight.v",
    "rtl/gsu_sram.v",
    "rtl/gsu_bank_array.v",
    "rtl/gsu_bank_pipeline.v",
    "rtl/gsu_bank_station.v",
    "rtl/gsu_bank.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gsu_tb",
    "files": [
      "rtl/gsu_sync.v",
      "rtl/gsu_reset_sync.v",
      "rtl/gsu_bus_register.v",
      "rtl/gsu_scatter_front.v",
      "rtl/gsu_core_control.v",
      "rtl/gsu_drain_fifo.v",
      "rtl/gsu_apb_regs.v",
      "rtl/gsu_config_core.v",
      "rtl/gsu_config.v",
      "rtl/gsu_top.v",
      "tb/gsu_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_bank_h0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/gsu_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
