{
  "top": "fdc",
  "files": [
    "build/fdc_1_4/rtl/fdc_pkg.sv",
    "build/fdc_1_4/rtl/bit_sync.sv",
    "build/fdc_1_4/rtl/cdc_fifo.sv",
    "build/fdc_1_4/rtl/cfg.sv",
    "build/fdc_1_4/rtl/classifier.sv",
    "build/fdc_1_4/rtl/clock_gate.sv",
    "build/fdc_1_4/rtl/fdc.sv",
    "build/fdc_1_4/rtl/height_store.sv",
    "build/fdc_1_4/rtl/kernel_store.sv",
    "build/fdc_1_4/rtl/lane.sv",
    "build/fdc_1_4/rtl/line_buffer.sv",
    "build/fdc_1_4/rtl/met_decoder.sv",
    "build/fdc_1_4/rtl/pixel_out.sv",
    "build/fdc_1_4/rtl/reset_sync.sv",
    "build/fdc_1_4/rtl/sram_1p_256x16.sv",
    "build/fdc_1_4/rtl/sram_1p_256x64.sv",
    "build/fdc_1_4/rtl/sram_2p_256x32.sv",
    "build/fdc_1_4/rtl/stripe_ctrl.sv",
    "build/fdc_1_4/rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "met_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "met_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdc_tb",
    "files": [
      "tb/fdc_model_pkg.sv",
      "tb/fdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=random +seed=1 +verilator+error+limit+100",
      "+test=random +seed=2 +verilator+error+limit+100",
      "+test=stripes +verilator+error+limit+100",
      "+test=sets +verilator+error+limit+100",
      "+test=protocol +verilator+error+limit+100",
      "+test=pixreset +verilator+error+limit+100",
      "+test=metreset +verilator+error+limit+100",
      "+test=minreset +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +verilator+error+limit+100",
      "+test=minreset +seed=2 +verilator+rand+reset+2 +verilator+seed+12 +verilator+error+limit+100",
      "+test=sweep +verilator+error+limit+100",
      "+test=ceiling +verilator+error+limit+100"
    ],
    "defines": [
      "FDC_CEILING",
      "FDC_BLANK"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fdc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
