{
  "top": "pimc",
  "files": [
    "build/eco/src/rtl/pimc_pkg.sv",
    "build/eco/src/rtl/pimc_icg.sv",
    "build/eco/src/rtl/pimc_sync.sv",
    "build/eco/src/rtl/pimc_reset_sync.sv",
    "build/eco/src/rtl/pimc_sram_256x32.sv",
    "build/eco/src/rtl/pimc_branch_mul.sv",
    "build/eco/src/rtl/pimc_branch_array.sv",
    "build/eco/src/rtl/pimc_branch_scalar.sv",
    "build/eco/src/rtl/pimc_branch_farrow.sv",
    "build/eco/src/rtl/pimc_branch_window.sv",
    "build/eco/src/rtl/pimc_branch_bank.sv",
    "build/eco/src/rtl/pimc_branch_loop.sv",
    "build/eco/src/rtl/pimc_branch_source.sv",
    "build/eco/src/rtl/pimc_branch_ctrl.sv",
    "build/eco/src/rtl/pimc_branch.sv",
    "build/eco/src/rtl/pimc_top_pkg.sv",
    "build/eco/src/rtl/pimc_basis_sine.sv",
    "build/eco/src/rtl/pimc_basis_decimator.sv",
    "build/eco/src/rtl/pimc_basis.sv",
    "build/eco/src/rtl/pimc_reg_front.sv",
    "build/eco/src/rtl/pimc_reg_file.sv",
    "build/eco/src/rtl/pimc_residual.sv",
    "build/eco/src/rtl/quad_rx_adc.sv",
    "build/eco/src/rtl/pimc.sv"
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
      "build/eco/src/tb/pimc_tb_pkg.sv",
      "build/eco/src/tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=converge +cases=build/eco/src/tests/cases/",
      "+test=delay +cases=build/eco/src/tests/cases/",
      "+test=register +cases=build/eco/src/tests/cases/",
      "+test=reset_main +cases=build/eco/src/tests/cases/",
      "+test=reset_reg +cases=build/eco/src/tests/cases/",
      "+test=reset_both +cases=build/eco/src/tests/cases/",
      "+test=idle +cases=build/eco/src/tests/cases/",
      "+test=slots +cases=build/eco/src/tests/cases/",
      "+test=resync +cases=build/eco/src/tests/cases/",
      "+test=restart +cases=build/eco/src/tests/cases/",
      "+test=banks +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/top.py",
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
