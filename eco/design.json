{
  "top": "txdfe",
  "files": [
    "build/eco/rtl/txdfe.v",
    "build/eco/rtl/reg_port.v",
    "build/eco/rtl/csr.v",
    "build/eco/rtl/stream_ingress.v",
    "build/eco/rtl/block_buffer.v",
    "build/eco/rtl/symbol_mapper.v",
    "build/eco/rtl/burst_control.v",
    "build/eco/rtl/spatial_mapper.v",
    "build/eco/rtl/shaping_fir.v",
    "build/eco/rtl/dpd_lane.v",
    "build/eco/rtl/capture.v",
    "build/eco/rtl/sram_256x32.v",
    "build/eco/rtl/sram_64x28.v",
    "build/eco/rtl/sram_256x64.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/sync_2ff.v",
    "build/eco/rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.852,
      "target_ns": 0.852
    },
    {
      "port": "clk_ctl",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "rtl/model/fakeram7_256x32.v"
    },
    {
      "name": "fakeram7_64x28",
      "model": "rtl/model/fakeram7_64x28.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/model/fakeram_256x64.v"
    }
  ],
  "bench": {
    "top": "txdfe_tb",
    "files": [
      "tb/stream_source.sv",
      "tb/txdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/rounding",
      "+test=one_channel +cases=tests/cases/rounding",
      "+test=mixed +cases=tests/cases/rounding",
      "+test=backpressure +cases=tests/cases/rounding",
      "+test=modulations +cases=tests/cases/rounding",
      "+test=registers +cases=tests/cases/rounding",
      "+test=table_traffic +cases=tests/cases/rounding",
      "+test=core_reset +cases=tests/cases/rounding",
      "+test=ctl_reset +cases=tests/cases/rounding",
      "+test=errors +cases=tests/cases/rounding",
      "+test=continuation +cases=tests/cases/rounding",
      "+test=capture +cases=tests/cases/rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txdfe_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tx_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
