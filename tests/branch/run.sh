#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/branch/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module pimc_branch_tb -Mdir "$out" -o pimc_branch_tb \
  rtl/pimc_pkg.sv rtl/pimc_icg.sv rtl/pimc_reset_sync.sv rtl/pimc_sram_256x32.sv \
  rtl/pimc_branch_mul.sv rtl/pimc_branch_ctrl.sv rtl/pimc_branch_bank.sv rtl/pimc_branch_window.sv \
  rtl/pimc_branch_farrow.sv rtl/pimc_branch_array.sv rtl/pimc_branch_scalar.sv rtl/pimc_branch_loop.sv \
  rtl/pimc_branch_source.sv rtl/pimc_branch.sv \
  tests/branch/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/branch/pimc_branch_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/pimc_branch_tb" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
