{
  "top": "fdc",
  "files": [
    "rtl/fdc_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cfg.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/fdc.sv",
    "rtl/height_store.sv",
    "rtl/kernel_store.sv",
    "rtl/lane.sv",
    "rtl/line_buffer.sv",
    "rtl/met_decoder.sv",
    "rtl/pixel_out.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/stripe_ctrl.sv",
    "rtl/window.sv"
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
      "+test=sweep +verilator+error+limit+100"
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