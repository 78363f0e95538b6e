{
  "top": "brx",
  "files": [
    "rtl/brx_sync.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_clock_mux.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_clocks.sv",
    "rtl/brx_sram.sv",
    "rtl/brx_bank.sv",
    "rtl/brx_cube.sv",
    "rtl/brx_capture.sv",
    "rtl/brx_code.sv",
    "rtl/brx_corr_lane.sv",
    "rtl/brx_correlator.sv",
    "rtl/brx_beamspace.sv",
    "rtl/brx_cmul_tree.sv",
    "rtl/brx_cmul.sv",
    "rtl/brx_sincos.sv",
    "rtl/brx_dechirp.sv",
    "rtl/brx_fft_twiddle.sv",
    "rtl/brx_fft_diagonal.sv",
    "rtl/brx_fft_stage.sv",
    "rtl/brx_magnitude.sv",
    "rtl/brx_doppler.sv",
    "rtl/brx_peak_sorter.sv",
    "rtl/brx_peak.sv",
    "rtl/brx_report.sv",
    "rtl/brx_sequencer.sv",
    "rtl/brx_ring.sv",
    "rtl/brx_config_sync.sv",
    "rtl/brx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peaks",
      "+test=dense",
      "+test=ringburst",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +seed=1",
      "+test=phases",
      "+test=seed0",
      "+test=divider",
      "+test=backpressure",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/brx_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_peak_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}