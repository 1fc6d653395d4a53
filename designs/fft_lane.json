{
  "top": "fft_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/fft_lane/delay_ram.sv",
    "rtl/fft_lane/fft_butterfly.sv",
    "rtl/fft_lane/fft_lane.sv",
    "rtl/fft_lane/fft_rotate.sv",
    "rtl/fft_lane/fft_round.sv",
    "rtl/fft_lane/fft_twiddle_multiply.sv",
    "rtl/fft_lane/twiddle_rom.sv"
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
    "top": "fft_lane_tb",
    "files": [
      "tb/fft_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=forward",
      "+test=inverse",
      "+test=stall_sweep",
      "+test=mixed",
      "+test=mixed +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lane.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/macro_models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fft_lane/setup.tcl",
    "sdc": [
      "constraints/fft_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
