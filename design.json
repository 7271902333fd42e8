{
  "top": "csi_tracker",
  "files": [
    "rtl/csi_axi_regs.sv",
    "rtl/csi_carry_save_tree.sv",
    "rtl/csi_booth_multiplier.sv",
    "rtl/csi_beam_correlator.sv",
    "rtl/csi_sync.sv",
    "rtl/csi_bist_ctrl.sv",
    "rtl/csi_bist_march.sv",
    "rtl/csi_bist_engine.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_candidate_eval.sv",
    "rtl/csi_cmac_lane.sv",
    "rtl/csi_sram_2p_128x64.sv",
    "rtl/csi_ingest.sv",
    "rtl/csi_ingest_check.sv",
    "rtl/csi_inv_sqrt.sv",
    "rtl/csi_metric_bist.sv",
    "rtl/csi_orthonormalizer.sv",
    "rtl/csi_partition_ctrl.sv",
    "rtl/csi_sram_256x64.sv",
    "rtl/csi_subspace_store.sv",
    "rtl/csi_update_array.sv",
    "rtl/csi_partition.sv",
    "rtl/csi_report.sv",
    "rtl/csi_pmi_search.sv",
    "rtl/csi_reg_slice.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_tap.sv",
    "rtl/csi_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_tracker_tb",
    "files": [
      "tb/csi_axi_master.sv",
      "tb/csi_tap_driver.sv",
      "tb/csi_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ranks",
      "+test=scale_banks",
      "+test=rank_change",
      "+test=backpressure",
      "+test=errors +then=cfg_port",
      "+test=events +then=bist_launch",
      "+test=resets +then=tap_update",
      "+test=handshake",
      "+test=axi +then=status_clock",
      "+test=bist +then=bist_capture +memfault0=7,37,60,1 +memfault1=7,200,3,0 +memfault2=0,5,0,1 +memfault3=13,255,63,0 +memfault4=12,255,62,0",
      "+test=reset_sweep +memfault0=7,37,60,1 +memfault1=7,200,3,0 +memfault2=0,5,0,1 +memfault3=13,255,63,0 +memfault4=12,255,62,0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "csi_partition",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csi_tracker.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
