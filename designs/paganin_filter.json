{
  "top": "paganin_filter",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/paganin_filter/coef_address.sv",
    "rtl/paganin_filter/coef_bank.sv",
    "rtl/paganin_filter/coef_table.sv",
    "rtl/paganin_filter/filter_lane.sv",
    "rtl/paganin_filter/log_table.sv",
    "rtl/paganin_filter/paganin_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "paganin_filter_tb",
    "files": [
      "tb/paganin_filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=pass",
      "+test=multiply",
      "+test=log",
      "+test=mixed",
      "+test=mixed +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/filter.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macro_models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/paganin_filter/setup.tcl",
    "sdc": [
      "constraints/paganin_filter.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
