{
  "top": "slc",
  "files": [
    "rtl/slc_clock_gate.sv",
    "rtl/slc_sync.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slc_sram_256x32.sv",
    "rtl/slc_sram_256x48.sv",
    "rtl/slc_ahb.sv",
    "rtl/slc_bus_cdc.sv",
    "rtl/slc_regs.sv",
    "rtl/slc_profile_store.sv",
    "rtl/slc_replica.sv",
    "rtl/slc_fir_lane.sv",
    "rtl/slc_fir.sv",
    "rtl/slc_handoff.sv",
    "rtl/slc_recip.sv",
    "rtl/slc_rls_mac.sv",
    "rtl/slc_rls.sv",
    "rtl/slc.sv"
  ],
  "inc": [],
  "defines": {
    "SLC_LANES": "4"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "slc_tb",
    "files": [
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=reload +then=latewrite:heldwrite",
      "+test=resets",
      "+test=corereset",
      "+test=latetaps",
      "+test=lateload",
      "+test=earlychirp",
      "+test=earlysame",
      "+test=earlywrite",
      "+test=earlyfollow",
      "+test=earlyskip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slc_func.sdc"
    ]
  },
  "goal": {
    "figure": "set_interval_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
