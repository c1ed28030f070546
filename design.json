{
  "top": "kpd",
  "files": [
    "rtl/kpd_sync.sv",
    "rtl/kpd_reset_sync.sv",
    "rtl/kpd_clock_gate.sv",
    "rtl/kpd_sram_sp512x64.sv",
    "rtl/kpd_sram_dp256x32.sv",
    "rtl/kpd_sram_dp512x32.sv",
    "rtl/kpd_pix_ingress.sv",
    "rtl/kpd_tile_sched.sv",
    "rtl/kpd_row_hist.sv",
    "rtl/kpd_vfilt.sv",
    "rtl/kpd_hfilt.sv",
    "rtl/kpd_dog.sv",
    "rtl/kpd_detect.sv",
    "rtl/kpd_lane.sv",
    "rtl/kpd_compact.sv",
    "rtl/kpd_cand_queue.sv",
    "rtl/kpd_merge.sv",
    "rtl/kpd_kp_egress.sv",
    "rtl/kpd_apb_regs.sv",
    "rtl/kpd_cfg_cdc.sv",
    "rtl/kpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "kpd_tb",
    "files": [
      "tb/kpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=octaves +seed=2",
      "+test=config +seed=3",
      "+test=empty_tiles +seed=4",
      "+test=dark +seed=5",
      "+test=dense +seed=6",
      "+test=band_sparse +seed=7",
      "+test=band_mismatch +seed=8",
      "+test=resets_clk +seed=9",
      "+test=resets_apb +seed=10",
      "+test=registers +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
