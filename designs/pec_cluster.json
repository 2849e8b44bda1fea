{
  "top": "pec_cluster",
  "files": [
    "rtl/pec_pkg.sv",
    "rtl/pec_clock_gate.sv",
    "rtl/pec_regfile.sv",
    "rtl/pec_alu.sv",
    "rtl/pec_mul.sv",
    "rtl/pec_comm.sv",
    "rtl/pec_lsu.sv",
    "rtl/pec_decode.sv",
    "rtl/pec_fetch.sv",
    "rtl/pec_sched.sv",
    "rtl/pec_tile.sv",
    "rtl/pec_reset_sync.sv",
    "rtl/pec_sram_1p256x32.sv",
    "rtl/pec_sram_1p256x16.sv",
    "rtl/pec_sram_2p256x32.sv",
    "rtl/pec_pe_mem.sv",
    "rtl/pec_axil_slave.sv",
    "rtl/pec_cfg_xfer.sv",
    "rtl/pec_router.sv",
    "rtl/pec_stream_in.sv",
    "rtl/pec_stream_out.sv",
    "rtl/pec_cluster.sv"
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
      "tb/pec_isa_pkg.sv",
      "tb/pec_ref_model.sv",
      "tb/pec_cluster_tb.sv"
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
  "model": "tb/pec_ref_model.sv",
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
