{
  "top": "musanze_enc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/mbist_collar_sp.sv",
    "rtl/mbist_collar_2p.sv",
    "rtl/pix_in.sv",
    "rtl/tile_buf.sv",
    "rtl/pyr_walker.sv",
    "rtl/row_cache.sv",
    "rtl/bank_xbar.sv",
    "rtl/lane_predict.sv",
    "rtl/lane_model.sv",
    "rtl/lane_binarize.sv",
    "rtl/lane_coder.sv",
    "rtl/lane_bytes.sv",
    "rtl/lane_back.sv",
    "rtl/lane_credit.sv",
    "rtl/enc_lane.sv",
    "rtl/byte_pack.sv",
    "rtl/ahb_cfg.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/musanze_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "musanze_enc_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/musanze_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ctxdist",
      "+test=edges",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=malformed",
      "+test=ahb_regs",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_mem_s1b2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/musanze_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
