{
  "top": "hdm_channel",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_2c_128x64.sv",
    "rtl/common/sram_2c_64x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 1.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "hdm_tb",
    "files": [
      "rtl/common/sram_1p_256x128.sv",
      "rtl/top/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=crc_replay",
      "+test=parse_full",
      "+test=hazards",
      "+test=resets",
      "+test=reset_write",
      "+test=config",
      "+test=sustained",
      "+test=starvation",
      "+test=review",
      "+test=partition_limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdm_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdm_channel/config.mk",
    "sdc": [
      "constraints/hdm_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}