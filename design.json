{
  "top": "pzr",
  "files": [
    "rtl/pzr.v",
    "rtl/pzr_axi_regs.v",
    "rtl/pzr_bank.v",
    "rtl/pzr_best_second.v",
    "rtl/pzr_classifier.v",
    "rtl/pzr_clock_gate.v",
    "rtl/pzr_core_config.v",
    "rtl/pzr_core_status.v",
    "rtl/pzr_group_select.v",
    "rtl/pzr_link_capture.v",
    "rtl/pzr_list_merge.v",
    "rtl/pzr_memory_test.v",
    "rtl/pzr_pairing.v",
    "rtl/pzr_peak_finder.v",
    "rtl/pzr_peak_select.v",
    "rtl/pzr_read_join.v",
    "rtl/pzr_select_join.v",
    "rtl/pzr_strip_peak.v",
    "rtl/pzr_test_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "axi_clk",
      "period_ns": 16.6334,
      "target_ns": 16.6334
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pzr_tb",
    "files": [
      "tb/pzr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ghost+needs_core+bist_faults_1+spy_read+search_order",
      "+test=saturation+link_saturation+bist_faults_2+spy_release",
      "+test=empty+link_plane+bist_faults_3+spy_commit",
      "+test=delay+link_each+bist_clean_delay",
      "+test=commit+link_commit+needs_core_commit+bist_commit",
      "+test=sync+bist_mask",
      "+test=core_reset+link_reset+needs_core_core_reset+bist_reset+spy_reset+start_short_reset+spy_short_reset",
      "+test=axi_reset+needs_core_axi_reset+bist_axi_reset+axi_short_reset",
      "+test=axi_protocol+needs_core_strobe+axi_staging+bist_start+spy_edge",
      "+test=mixed+bist_clean",
      "+test=mixed_long+spy_bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pzr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pzr_grade_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
