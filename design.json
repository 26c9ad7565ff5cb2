{
  "top": "feq",
  "files": [
    "rtl/feq_sync.sv",
    "rtl/feq_reset_sync.sv",
    "rtl/feq_clock_mux.sv",
    "rtl/feq_clock_gate.sv",
    "rtl/feq_clocks.sv",
    "rtl/feq_snap_ram.sv",
    "rtl/feq_fft_ram.sv",
    "rtl/feq_avg_ram.sv",
    "rtl/feq_cos_rom.sv",
    "rtl/feq_tree_pkg.sv",
    "rtl/feq_carry_save.sv",
    "rtl/feq_compressor_stage.sv",
    "rtl/feq_partial_products.sv",
    "rtl/feq_taps.sv",
    "rtl/feq_fir.sv",
    "rtl/feq_clip_count.sv",
    "rtl/feq_snapshot.sv",
    "rtl/feq_fft_butterfly.sv",
    "rtl/feq_fft_power.sv",
    "rtl/feq_fft.sv",
    "rtl/feq_avg.sv",
    "rtl/feq_adapt.sv",
    "rtl/feq_est_ctrl.sv",
    "rtl/feq_cdc.sv",
    "rtl/feq_apb.sv",
    "rtl/feq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
    "top": "feq_tb",
    "files": [
      "tb/feq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "FEQ_REVISION": "8'h32"
    },
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=resets",
      "+test=reset_gated",
      "+test=reset_taps",
      "+test=swap_order",
      "+test=clamp",
      "+test=registers",
      "+test=loop_hold",
      "+test=averaging",
      "+test=saturation",
      "+test=aimed_bypass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/feq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
