{
  "top": "pec_cluster",
  "files": [
    "build/eco/pec_cluster_1_4_1/rtl/pec_pkg.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_clock_gate.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_regfile.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_alu.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_mul.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_comm.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_lsu.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_decode.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_fetch.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_sched.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_tile.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_reset_sync.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_sram_1p256x32.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_sram_1p256x16.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_sram_2p256x32.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_pe_mem.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_axil_slave.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_cfg_xfer.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_router.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_stream_in.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_stream_out.sv",
    "build/eco/pec_cluster_1_4_1/rtl/pec_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pec_cluster_tb",
    "files": [
      "build/eco/pec_cluster_1_4_1/tb/pec_isa_pkg.sv",
      "build/eco/pec_cluster_1_4_1/tb/pec_ref_model.sv",
      "build/eco/pec_cluster_1_4_1/tb/pec_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/filter_image.hex",
      "tests/cases/filter_kernel.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=comm",
      "+test=stall_edge",
      "+test=link",
      "+test=host",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=min_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/pec_cluster_1_4_1/tb/pec_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pec_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pec_cluster/config.mk",
    "sdc": [
      "constraints/pec_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
