{
  "top": "pimc_branch",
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
    "rtl/pimc_branch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "rtl/pimc_top_pkg.sv",
      "rtl/pimc_basis_sine.sv",
      "rtl/pimc_basis_decimator.sv",
      "rtl/pimc_basis.sv",
      "rtl/pimc_reg_front.sv",
      "rtl/pimc_reg_file.sv",
      "rtl/pimc_residual.sv",
      "rtl/pimc.sv",
      "tb/quad_rx_adc_model.sv",
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_branch0",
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
      "+test=banks",
      "+test=jitter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/branch.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pimc_branch/config.mk",
    "sdc": [
      "constraints/pimc_branch_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
