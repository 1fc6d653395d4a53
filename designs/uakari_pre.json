{
  "top": "uakari_pre",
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
    "rtl/fft_lane/twiddle_rom.sv",
    "rtl/paganin_filter/coef_address.sv",
    "rtl/paganin_filter/coef_bank.sv",
    "rtl/paganin_filter/coef_table.sv",
    "rtl/paganin_filter/filter_lane.sv",
    "rtl/paganin_filter/log_table.sv",
    "rtl/paganin_filter/paganin_filter.sv",
    "rtl/uakari_pre/apb_block.sv",
    "rtl/uakari_pre/apb_slave.sv",
    "rtl/uakari_pre/input_stage.sv",
    "rtl/uakari_pre/lane_feed.sv",
    "rtl/uakari_pre/output_stage.sv",
    "rtl/uakari_pre/pass_sequencer.sv",
    "rtl/uakari_pre/read_shift.sv",
    "rtl/uakari_pre/reg_file.sv",
    "rtl/uakari_pre/reg_handshake_core.sv",
    "rtl/uakari_pre/reset_distribution.sv",
    "rtl/uakari_pre/store_bank.sv",
    "rtl/uakari_pre/store_pair.sv",
    "rtl/uakari_pre/tile_store.sv",
    "rtl/uakari_pre/uakari_pre.sv",
    "rtl/uakari_pre/write_path.sv",
    "rtl/uakari_pre/write_statistics.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "uakari_pre_tb",
    "files": [
      "tb/uakari_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=numbers",
      "+test=framing",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random_start",
      "+test=clamp_reset",
      "+test=dark_stalls",
      "+test=contrast",
      "+test=contrast_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "probe_runs": [
    "+test=contrast_collision"
  ],
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macro_models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macro_models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/macro_models/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fft_lane",
      "model": []
    },
    {
      "name": "paganin_filter",
      "model": []
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uakari_pre/setup.tcl",
    "sdc": [
      "constraints/uakari_pre.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
