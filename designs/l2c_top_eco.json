{
  "top": "l2c_top",
  "files": [
    "build/eco/src/rtl/l2c_pkg.sv",
    "build/eco/src/rtl/bank/l2c_bank_pkg.sv",
    "build/eco/src/rtl/common/l2c_sync.sv",
    "build/eco/src/rtl/common/l2c_reset_sync.sv",
    "build/eco/src/rtl/kit/ihp/l2c_clock_gate.sv",
    "build/eco/src/rtl/kit/ihp/l2c_sram_64x64.sv",
    "build/eco/src/rtl/kit/ihp/l2c_sram_256x64.sv",
    "build/eco/src/rtl/kit/ihp/l2c_sram_256x32.sv",
    "build/eco/src/rtl/bank/l2c_ecc_encode.sv",
    "build/eco/src/rtl/bank/l2c_ecc_decode.sv",
    "build/eco/src/rtl/bank/l2c_bank_skid.sv",
    "build/eco/src/rtl/bank/l2c_bank_ready.sv",
    "build/eco/src/rtl/bank/l2c_bank_tag_init.sv",
    "build/eco/src/rtl/bank/l2c_bank_plru.sv",
    "build/eco/src/rtl/bank/l2c_bank_victim.sv",
    "build/eco/src/rtl/bank/l2c_bank_tag_pipe.sv",
    "build/eco/src/rtl/bank/l2c_bank_data.sv",
    "build/eco/src/rtl/bank/l2c_bank_inbound.sv",
    "build/eco/src/rtl/bank/l2c_bank_outbound.sv",
    "build/eco/src/rtl/bank/l2c_bank_ecc_report.sv",
    "build/eco/src/rtl/l2c_bank.sv",
    "build/eco/src/rtl/top/l2c_apb_slave.sv",
    "build/eco/src/rtl/top/l2c_regs_core.sv",
    "build/eco/src/rtl/top/l2c_regs.sv",
    "build/eco/src/rtl/top/l2c_request_queue.sv",
    "build/eco/src/rtl/top/l2c_line_copy.sv",
    "build/eco/src/rtl/top/l2c_cluster_port.sv",
    "build/eco/src/rtl/top/l2c_order_point.sv",
    "build/eco/src/rtl/top/l2c_crossbar_centre.sv",
    "build/eco/src/rtl/top/l2c_fetch_queue.sv",
    "build/eco/src/rtl/top/l2c_victim_buffers.sv",
    "build/eco/src/rtl/top/l2c_fill_buffers.sv",
    "build/eco/src/rtl/top/l2c_axi_slice.sv",
    "build/eco/src/rtl/top/l2c_memory_if.sv",
    "build/eco/src/rtl/l2c_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2c_tb",
    "files": [
      "build/eco/src/model/l2c_ref_pkg.sv",
      "build/eco/src/tb/l2c_tb_cluster.sv",
      "build/eco/src/tb/l2c_tb_memory.sv",
      "build/eco/src/tb/l2c_tb_apb.sv",
      "build/eco/src/tb/l2c_tb_reset.sv",
      "build/eco/src/tb/l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=latency",
      "+test=collide",
      "+test=buffers",
      "+test=ecc",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_random +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/l2c_ref_pkg.sv",
  "macros": [
    "l2c_bank",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/l2c_top/config.mk",
    "sdc": [
      "constraints/l2c_top.sdc"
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
