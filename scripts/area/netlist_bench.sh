#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
netlist=$1
name=$2
out=build/gls
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# The kit's cell models take their delayed inputs from the timing checks,
# which Icarus connects and Verilator does not.
iverilog -g2012 -DFUNCTIONAL -o "$out/$name.vvp" tests/branch/pimc_branch_tb.sv "$netlist" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/${name}_build.log" 2>&1
vvp "$out/$name.vvp" > "$out/${name}_run.log"
grep -v WARNING "$out/${name}_run.log" | tail -3
grep -qx "BENCH PASS" "$out/${name}_run.log"
