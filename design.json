{
  "top": "grodno_pimc",
  "files": [
    "rtl/gp_pkg.sv",
    "rtl/gp_axis_in.sv",
    "rtl/gp_basis.sv",
    "rtl/gp_cancel.sv",
    "rtl/gp_clock_gate.sv",
    "rtl/gp_corr_store.sv",
    "rtl/gp_frame.sv",
    "rtl/gp_history.sv",
    "rtl/gp_mac_lane.sv",
    "rtl/gp_mem_pair.sv",
    "rtl/gp_nco.sv",
    "rtl/gp_pim_sum.sv",
    "rtl/gp_power_meter.sv",
    "rtl/gp_regs.sv",
    "rtl/gp_reset_sync.sv",
    "rtl/gp_ring_cdc.sv",
    "rtl/gp_ring_node.sv",
    "rtl/gp_rls.sv",
    "rtl/gp_rls_accumulate.sv",
    "rtl/gp_rls_lane.sv",
    "rtl/gp_rls_solver.sv",
    "rtl/gp_sine_rom.sv",
    "rtl/gp_snapshot.sv",
    "rtl/gp_sram_512x64.sv",
    "rtl/gp_sync.sv",
    "rtl/gp_weight_control.sv",
    "rtl/grodno_pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grodno_pimc_tb",
    "files": [
      "model/gp_model_pkg.sv",
      "tb/gp_bench_pkg.sv",
      "tb/grodno_pimc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=framing",
      "+test=delays",
      "+test=impulse",
      "+test=pim",
      "+test=converge",
      "+test=adapt",
      "+test=switch",
      "+test=resets",
      "+test=fullscale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
