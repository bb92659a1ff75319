{
  "top": "hdrr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_2c_32x46.sv",
    "rtl/hdrr_ahb.sv",
    "rtl/hdrr_chroma.sv",
    "rtl/hdrr_eb.sv",
    "rtl/hdrr_luma.sv",
    "rtl/hdrr_recon.sv",
    "rtl/hdrr_recon_booth.sv",
    "rtl/hdrr_recon_csa.sv",
    "rtl/hdrr_recon_square.sv",
    "rtl/hdrr_rx.sv",
    "rtl/hdrr_tse.sv",
    "rtl/hdrr_tse_div.sv",
    "rtl/hdrr_tse_mac.sv",
    "rtl/hdrr_tx.sv",
    "rtl/hdrr_vars.sv",
    "rtl/hdrr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "clk_rx",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hdrr_tb",
    "files": [
      "tb/hdrr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +rx_phase=0.37",
      "+test=rx_reset +rx_phase=0.81 +hclk_offset=1.1",
      "+test=pix_reset +rx_phase=0.12 +hclk_offset=0.7",
      "+test=ahb_reset +rx_phase=0.58 +hclk_offset=2.0",
      "+test=registers +rx_phase=0.25 +hclk_offset=0.4",
      "+test=commits +rx_phase=0.66 +hclk_offset=1.6",
      "+test=late +rx_phase=0.49 +hclk_offset=2.3",
      "+test=extremes +rx_phase=0.93 +hclk_offset=0.9",
      "+test=handoff +rx_phase=0.45 +hclk_offset=1.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdrr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/hdrr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI TS 103 433-1, clause 7"
    ]
  }
}