#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: $0 pimc_branch NETLIST | pimc TOP_NETLIST BRANCH_NETLIST" >&2
  exit 2
fi
level=$1
shift
netlists=()
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done

branch_report=${BRANCH_SCAN_REPORT:-$root/build/pimc_branch/reports/ihp-sg13g2/pimc_branch/base/scan_chains.rpt}
top_report=${TOP_SCAN_REPORT:-$root/build/pimc/reports/ihp-sg13g2/pimc/base/scan_chains.rpt}
out=${SCAN_SHIFT_OUT:-$root/build/scan_shift/$level}
liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in yosys verilator awk timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool is not installed"
done

# Flops per chain, from the flow's "chain position instance" lines.
chain_lengths() {
  awk -v chains="$2" '
    NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $1 >= chains || $2 != count[$1] + 0 {
      print "unparsed line " NR ": " $0 > "/dev/stderr"
      bad = 1
      exit
    }
    { count[$1]++ }
    END {
      if (bad) exit 1
      for (chain = 0; chain < chains; chain++) {
        if (count[chain] == 0) { print "chain " chain " is empty" > "/dev/stderr"; exit 1 }
        printf "%d ", count[chain]
      }
    }' "$1"
}

# LEVEL
case $level in
  pimc_branch)
    [ ${#netlists[@]} -eq 1 ] || fail "pimc_branch takes one netlist"
    bench=branch_shift_tb
    models=()
    [ -f "$branch_report" ] || fail "scan report $branch_report is missing"
    lengths=($(chain_lengths "$branch_report" 4)) || fail "scan report $branch_report"
    ;;
  pimc)
    [ ${#netlists[@]} -eq 2 ] || fail "pimc takes the top netlist and the partition netlist"
    bench=top_shift_tb
    models=("$root/tb/quad_rx_adc_model.sv")
    [ -f "$branch_report" ] || fail "scan report $branch_report is missing"
    [ -f "$top_report" ] || fail "scan report $top_report is missing"
    branch_lengths=($(chain_lengths "$branch_report" 4)) || fail "scan report $branch_report"
    top_lengths=($(chain_lengths "$top_report" 5)) || fail "scan report $top_report"

    # Chains 0 to 3 pass through the four partition copies before the top's own flops.
    lengths=()
    for chain in 0 1 2 3; do
      lengths+=($((4 * branch_lengths[chain] + top_lengths[chain])))
    done
    lengths+=("${top_lengths[4]}")
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

models+=("$root/tests/branch/sg13g2_slgcp_1.sv"
         "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$liberty" "${models[@]}" "$here/shift_check.sv" "$here/$bench.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$out"
rm -rf "$out/obj" "$out/cells.v" "$out/sim.log"

# CELL MODELS
# read_liberty leaves out the clock gates, whose model comes from the unit benches.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  >"$out/cells.log" 2>&1 || fail "cell models from $liberty (log: $out/cells.log)"

# BUILD
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j "${SCAN_SHIFT_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module "$bench" -Mdir "$out/obj" -o shift_sim \
  "$out/cells.v" "${models[@]}" "${netlists[@]}" "$here/shift_check.sv" "$here/$bench.sv" \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build (log: $out/build.log)"; }

# SHIFT
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[chain]}")
done
echo "$level: reported chain lengths ${lengths[*]}"
timeout 3600 "$out/obj/shift_sim" "${plusargs[@]}" >"$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) chain ' "$out/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status (log: $out/sim.log)"

passed=$(grep -c '^PASS chain ' "$out/sim.log")
failed=$(grep -c '^FAIL chain ' "$out/sim.log")
[ "$failed" -eq 0 ] && [ "$passed" -eq ${#lengths[@]} ] \
  || fail "$level: $passed of ${#lengths[@]} chains shift as reported"
echo "PASS $level: ${#lengths[@]} chains shift as reported"
