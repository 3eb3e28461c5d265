{
  "top": "l2c_top",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/bank/l2c_bank_pkg.sv",
    "rtl/common/l2c_sync.sv",
    "rtl/common/l2c_reset_sync.sv",
    "rtl/kit/ihp/l2c_clock_gate.sv",
    "rtl/kit/ihp/l2c_sram_64x64.sv",
    "rtl/kit/ihp/l2c_sram_256x64.sv",
    "rtl/kit/ihp/l2c_sram_256x32.sv",
    "rtl/bank/l2c_ecc_encode.sv",
    "rtl/bank/l2c_ecc_decode.sv",
    "rtl/bank/l2c_bank_skid.sv",
    "rtl/bank/l2c_bank_ready.sv",
    "rtl/bank/l2c_bank_tag_init.sv",
    "rtl/bank/l2c_bank_plru.sv",
    "rtl/bank/l2c_bank_victim.sv",
    "rtl/bank/l2c_bank_tag_pipe.sv",
    "rtl/bank/l2c_bank_data.sv",
    "rtl/bank/l2c_bank_inbound.sv",
    "rtl/bank/l2c_bank_outbound.sv",
    "rtl/bank/l2c_bank_ecc_report.sv",
    "rtl/l2c_bank.sv",
    "rtl/top/l2c_apb_slave.sv",
    "rtl/top/l2c_regs_core.sv",
    "rtl/top/l2c_regs.sv",
    "rtl/top/l2c_request_queue.sv",
    "rtl/top/l2c_line_copy.sv",
    "rtl/top/l2c_cluster_port.sv",
    "rtl/top/l2c_order_point.sv",
    "rtl/top/l2c_crossbar_centre.sv",
    "rtl/top/l2c_fetch_queue.sv",
    "rtl/top/l2c_victim_buffers.sv",
    "rtl/top/l2c_fill_buffers.sv",
    "rtl/top/l2c_axi_slice.sv",
    "rtl/top/l2c_memory_if.sv",
    "rtl/l2c_top.sv"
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
      "model/l2c_ref_pkg.sv",
      "tb/l2c_tb_cluster.sv",
      "tb/l2c_tb_memory.sv",
      "tb/l2c_tb_apb.sv",
      "tb/l2c_tb_reset.sv",
      "tb/l2c_tb.sv"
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
  "model": "model/l2c_ref_pkg.sv",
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
