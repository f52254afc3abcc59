{
  "top": "trf_part",
  "files": [
    "build/eco/src/rtl/trf_pkg.sv",
    "build/eco/src/rtl/trf_clock_gate.sv",
    "build/eco/src/rtl/trf_sync.sv",
    "build/eco/src/rtl/trf_reset_sync.sv",
    "build/eco/src/rtl/trf_reset_delay.sv",
    "build/eco/src/rtl/trf_sram_64x64.sv",
    "build/eco/src/rtl/trf_sram_256x32.sv",
    "build/eco/src/rtl/trf_part.sv",
    "build/eco/src/rtl/trf_part_anchors.sv",
    "build/eco/src/rtl/trf_part_cfg.sv",
    "build/eco/src/rtl/trf_part_control.sv",
    "build/eco/src/rtl/trf_part_masks.sv",
    "build/eco/src/rtl/trf_part_queue.sv",
    "build/eco/src/rtl/trf_part_score.sv",
    "build/eco/src/rtl/trf_part_segments.sv",
    "build/eco/src/rtl/trf_part_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_trf",
    "files": [
      "build/eco/src/rtl/trf_apb.sv",
      "build/eco/src/rtl/trf_core_reset.sv",
      "build/eco/src/rtl/trf_cfg.sv",
      "build/eco/src/rtl/trf_top_bin_data.sv",
      "build/eco/src/rtl/trf_top_bins.sv",
      "build/eco/src/rtl/trf_top_calo.sv",
      "build/eco/src/rtl/trf_top_capture.sv",
      "build/eco/src/rtl/trf_top_edges.sv",
      "build/eco/src/rtl/trf_top_mask_ring.sv",
      "build/eco/src/rtl/trf_top_merge.sv",
      "build/eco/src/rtl/trf_top_road.sv",
      "build/eco/src/rtl/trf_top_slice.sv",
      "build/eco/src/rtl/trf_top_trigger.sv",
      "build/eco/src/rtl/trf_top.sv",
      "build/eco/src/tb/tb_trf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=boundary +cases=tests/cases/eco",
      "+test=overload +cases=tests/cases/eco",
      "+test=idle +cases=tests/cases/eco",
      "+test=runenable +cases=tests/cases/eco",
      "+test=corereset +cases=tests/cases/eco",
      "+test=apbreset +cases=tests/cases/eco",
      "+test=registers +cases=tests/cases/eco",
      "+test=masks +cases=tests/cases/eco",
      "+test=random +cases=tests/cases/eco",
      "+test=bins +cases=tests/cases/eco",
      "+test=thresholds +cases=tests/cases/eco"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/trf_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trf_part/setup.tcl",
    "sdc": [
      "constraints/trf_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_roads_tested_per_bin",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
