{
  "top": "pimc",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_icg.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_sram_256x32.sv",
    "rtl/pimc_branch_mul.sv",
    "rtl/pimc_branch_array.sv",
    "rtl/pimc_branch_scalar.sv",
    "rtl/pimc_branch_farrow.sv",
    "rtl/pimc_branch_window.sv",
    "rtl/pimc_branch_bank.sv",
    "rtl/pimc_branch_loop.sv",
    "rtl/pimc_branch_source.sv",
    "rtl/pimc_branch_ctrl.sv",
    "rtl/pimc_branch.sv",
    "rtl/pimc_top_pkg.sv",
    "rtl/pimc_basis_sine.sv",
    "rtl/pimc_basis_decimator.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_reg_front.sv",
    "rtl/pimc_reg_file.sv",
    "rtl/pimc_residual.sv",
    "rtl/quad_rx_adc.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=delay",
      "+test=register",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=idle",
      "+test=slots",
      "+test=resync",
      "+test=restart",
      "+test=banks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "pimc_branch",
    "quad_rx_adc"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pimc/config.mk",
    "sdc": [
      "constraints/pimc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_residual_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
