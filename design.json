{
  "top": "monohull_pvr",
  "files": [
    "rtl/pvr_sync.v",
    "rtl/pvr_reset_sync.v",
    "rtl/pvr_clock_gate.v",
    "rtl/pvr_mux4.v",
    "rtl/pvr_sram_2p512x32.v",
    "rtl/pvr_sram_1p512x32.v",
    "rtl/pvr_sram_1p256x32.v",
    "rtl/pvr_stripe_acc.v",
    "rtl/pvr_parity_engine.v",
    "rtl/pvr_axi_reader.v",
    "rtl/pvr_read_check.v",
    "rtl/pvr_host_ingress.v",
    "rtl/pvr_channel_seq.v",
    "rtl/pvr_relocation.v",
    "rtl/pvr_tracker_entry.v",
    "rtl/pvr_tracker_pass_queue.v",
    "rtl/pvr_page_tracker.v",
    "rtl/pvr_ahb_slave.v",
    "rtl/pvr_reg_bridge.v",
    "rtl/pvr_regfile.v",
    "rtl/monohull_pvr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monohull_pvr_tb",
    "files": [
      "tb/monohull_pvr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_random",
      "+test=reset_sweep",
      "+test=review_a",
      "+test=review_r1",
      "+test=review_b",
      "+test=review_c",
      "+test=sequence",
      "+test=firmware",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pvr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/monohull_pvr.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
