{
  "top": "jerez_bis",
  "files": [
    "rtl/jerez_apb.v",
    "rtl/jerez_bis.v",
    "rtl/jerez_clock_gate.v",
    "rtl/jerez_coef.v",
    "rtl/jerez_coef_ram.v",
    "rtl/jerez_crossbar.v",
    "rtl/jerez_fft.v",
    "rtl/jerez_fft_delay.v",
    "rtl/jerez_fft_first.v",
    "rtl/jerez_fft_stage.v",
    "rtl/jerez_fft_twiddle.v",
    "rtl/jerez_fft_twiddle8.v",
    "rtl/jerez_handshake.v",
    "rtl/jerez_ingest.v",
    "rtl/jerez_lane_sum.v",
    "rtl/jerez_mac_lane.v",
    "rtl/jerez_output.v",
    "rtl/jerez_reset_sync.v",
    "rtl/jerez_ring_ram.v",
    "rtl/jerez_scheduler.v",
    "rtl/jerez_spectrum.v",
    "rtl/jerez_spectrum_ram.v",
    "rtl/jerez_sync.v",
    "rtl/macros/fakeram7_64x256.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeregfile_64x64.v"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "jerez_tb",
    "files": [
      "tb/jerez_ref.sv",
      "tb/jerez_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=retune",
      "+test=extremes",
      "+test=fullscale",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jerez_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
