{
  "top": "trf_top",
  "files": [
    "rtl/trf_pkg.sv",
    "rtl/trf_clock_gate.sv",
    "rtl/trf_sync.sv",
    "rtl/trf_reset_sync.sv",
    "rtl/trf_core_reset.sv",
    "rtl/trf_reset_delay.sv",
    "rtl/trf_sram_64x64.sv",
    "rtl/trf_sram_256x32.sv",
    "rtl/trf_part.sv",
    "rtl/trf_part_anchors.sv",
    "rtl/trf_part_cfg.sv",
    "rtl/trf_part_control.sv",
    "rtl/trf_part_masks.sv",
    "rtl/trf_part_queue.sv",
    "rtl/trf_part_score.sv",
    "rtl/trf_part_segments.sv",
    "rtl/trf_part_slots.sv",
    "rtl/trf_apb.sv",
    "rtl/trf_cfg.sv",
    "rtl/trf_top_bin_data.sv",
    "rtl/trf_top_bins.sv",
    "rtl/trf_top_calo.sv",
    "rtl/trf_top_capture.sv",
    "rtl/trf_top_edges.sv",
    "rtl/trf_top_mask_ring.sv",
    "rtl/trf_top_merge.sv",
    "rtl/trf_top_road.sv",
    "rtl/trf_top_slice.sv",
    "rtl/trf_top_trigger.sv",
    "rtl/trf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_trf",
    "files": [
      "tb/tb_trf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=overload",
      "+test=idle",
      "+test=runenable",
      "+test=corereset",
      "+test=apbreset",
      "+test=registers",
      "+test=masks",
      "+test=random",
      "+test=bins",
      "+test=thresholds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trf_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "trf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trf_top/setup.tcl",
    "sdc": [
      "constraints/trf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_road_latency_cycles",
    "claimed": 53
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
