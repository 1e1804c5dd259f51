#!/bin/sh
set -e
if [ $# -lt 3 ]; then
  echo "usage: $0 branch|top SOURCE_TREE WORK_DIR [VECTORS_FOLDER | CASE ...]" >&2
  exit 2
fi
level=$1
tree=$(cd "$2" && pwd)
mkdir -p "$3"
work=$(cd "$3" && pwd)
shift 3

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# FILE LISTS
# ECO_BRANCH_FILES replaces the partition's own RTL, for example by a netlist and cell models, and
# ECO_TOP_FILES the top's. A module defined twice is taken from the file listed first, and only the
# packages, the clock gate and the synchronizers are listed before these.
shared="$tree/rtl/pimc_pkg.sv $tree/rtl/pimc_top_pkg.sv $tree/rtl/pimc_icg.sv $tree/rtl/pimc_sync.sv $tree/rtl/pimc_reset_sync.sv"
branch_files=${ECO_BRANCH_FILES:-"$tree/rtl/pimc_sram_256x32.sv $(ls "$tree"/rtl/pimc_branch*.sv | tr '\n' ' ')"}
top_files=${ECO_TOP_FILES:-"$tree/rtl/pimc_basis_sine.sv $tree/rtl/pimc_basis_decimator.sv $tree/rtl/pimc_basis.sv $tree/rtl/pimc_reg_front.sv $tree/rtl/pimc_reg_file.sv $tree/rtl/pimc_residual.sv $tree/rtl/pimc.sv"}

# The clock gate stand-in is a latch, as the cell is. One that samples GATE at the falling edge
# misses enables that change while clk is low and fails the top bench.
models="$tree/tests/branch/sg13g2_slgcp_1.sv $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

case $level in
  branch)
    top_module=pimc_branch_tb
    files="$shared $branch_files $models $tree/tests/branch/pimc_branch_tb.sv"
    ;;
  top)
    top_module=pimc_tb
    files="$shared $tree/tb/pimc_tb_pkg.sv $branch_files $top_files $models $tree/tb/quad_rx_adc_model.sv $tree/tb/pimc_tb.sv"
    ;;
  *)
    echo "unknown level $level" >&2
    exit 2
    ;;
esac

# BUILD
# A netlist gives functions that gcc builds for many minutes at -Os, so they are split and built
# at -O1.
echo "$files" | tr ' ' '\n' | grep . > "$work/files.txt"
verilator --binary --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module $top_module -Mdir "$work/obj" -o bench $files > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }

# RUNS
# By default every vector folder of the partition or every case of the top.
if [ $# -eq 0 ]; then
  if [ $level = branch ]; then
    set -- $(cd "$tree" && dirname $(find tests/cases/branch -name stimulus.hex) | sort)
  else
    set -- $(cd "$tree" && ls tests/cases/*.hex | xargs -n 1 basename | sed 's/\.hex$//')
  fi
fi
status=0
for run in "$@"; do
  log="$work/run_$(echo "$run" | tr '/' '_').log"
  if [ $level = branch ]; then
    (cd "$tree" && "$work/obj/bench" +vectors="$run") > "$log" 2>&1 || true
  else
    (cd "$tree" && "$work/obj/bench" +verilator+seed+1 +test="$run" +period_ns=7.2338) > "$log" 2>&1 || true
  fi
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  echo "$level $run: $result, $(grep -E 'mismatches|errors$' "$log" | tail -1)"
done
exit $status
