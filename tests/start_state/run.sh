#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root" || exit 1

fail() {
  echo "FAIL $*"
  exit 1
}

usage() {
  echo "usage: $0 BRANCH_NETLIST | $0 --bad-input" >&2
  exit 2
}

[ $# -eq 1 ] || usage
mode=netlist
case $1 in
  --bad-input) mode=bad_input ;;
  -*) usage ;;
esac

out=${START_STATE_OUT:-$root/build/start_state}
jobs=${START_STATE_JOBS:-4}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
case_dir=tests/cases/start_state
bench=$here/start_state_tb.sv
models=(tests/branch/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
rtl_files=(pimc_pkg.sv pimc_icg.sv pimc_reset_sync.sv pimc_sram_256x32.sv pimc_branch_mul.sv
           pimc_branch_ctrl.sv pimc_branch_bank.sv pimc_branch_window.sv pimc_branch_farrow.sv
           pimc_branch_array.sv pimc_branch_scalar.sv pimc_branch_loop.sv pimc_branch_source.sv
           pimc_branch.sv)

# START STATES
# Verilator sets every variable without an initializer, flops and SRAM arrays alike, from
# +verilator+rand+reset: 0 zeros, 1 ones, 2 random from +verilator+seed.
starts=(zeros ones random1 random2 random3)
declare -A start_args=(
  [zeros]="+verilator+rand+reset+0"
  [ones]="+verilator+rand+reset+1"
  [random1]="+verilator+rand+reset+2 +verilator+seed+1"
  [random2]="+verilator+rand+reset+2 +verilator+seed+2"
  [random3]="+verilator+rand+reset+2 +verilator+seed+3"
)

for tool in verilator yosys patch timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool is not installed"
done
for file in "$case_dir/stimulus.hex" "$case_dir/expected.hex" "$bench" "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Builds the bench around the given design files into a folder.
build() {
  local folder=$1
  shift
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-initial unique "$@" --top-module start_state_tb -Mdir "$folder/obj" -o sim \
    "${models[@]}" "$bench" >"$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; fail "build (log: $folder/build.log)"; }
}

# Module inlining leaves the output ports of inlined modules at zero whatever the start state,
# so the RTL is built without it.
build_rtl() {
  local folder=$1 source=$2
  local files=()
  for file in "${rtl_files[@]}"; do
    files+=("$source/$file")
  done
  build "$folder" -fno-inline "${files[@]}"
}

# Runs the bench from every start state.
declare -A verdict digest ports
run_starts() {
  local label=$1 folder=$2
  local start log first
  for start in "${starts[@]}"; do
    log=$folder/$start.log
    timeout 600 "$folder/obj/sim" ${start_args[$start]} +case="$case_dir" >"$log" 2>&1
    local status=$?
    local summary
    summary=$(grep -E '^[0-9]+ cycles, ' "$log")
    first=$(awk '/^first mismatch in cycle /{print ", first in cycle " $5}' "$log")
    digest[$start]=$(awk '/^RESIDUAL DIGEST /{print $3}' "$log")
    ports[$start]=$(awk '/^START /{print $3, $5, $7}' "$log")
    if grep -qx "BENCH PASS" "$log" && [ $status -eq 0 ] && [ -n "${digest[$start]}" ]; then
      verdict[$start]=pass
    elif grep -q "^BENCH FAIL" "$log" && [ -n "$summary" ]; then
      verdict[$start]=fail
    else
      fail "$label $start: no verdict, status $status (log: $log)"
    fi
    echo "$label $start: ${verdict[$start]}, $summary$first, digest ${digest[$start]}"
  done
}

# Every start must match the model and give the residual stream of the zeros start. The
# outputs before the reset show that the start state reached the flops.
require_pass() {
  local label=$1 start
  [ "${ports[zeros]}" = "0 00000000 00000000" ] || fail "$label: outputs at zeros start are ${ports[zeros]}"
  [ "${ports[ones]}" = "1 ffffffff ffffffff" ] || fail "$label: outputs at ones start are ${ports[ones]}"
  [ "${ports[random1]}" != "${ports[random2]}" ] || fail "$label: random starts 1 and 2 are the same"
  for start in "${starts[@]}"; do
    [ "${verdict[$start]}" = pass ] || fail "$label from the $start start differs from the model"
    [ "${digest[$start]}" = "${digest[zeros]}" ] || fail "$label: residuals of the $start start differ"
  done
}

# BAD INPUTS
if [ $mode = bad_input ]; then
  bad=$out/bad_input
  mkdir -p "$bad"
  misses=0

  # A netlist that is not there must fail the check.
  if "$0" "$bad/no_such_netlist.v" >"$bad/missing_netlist.log" 2>&1; then
    echo "MISS missing_netlist: the check passed (log: $bad/missing_netlist.log)"
    misses=$((misses + 1))
  elif grep -q "^FAIL netlist .* is missing" "$bad/missing_netlist.log"; then
    echo "PASS missing_netlist: rejected"
  else
    echo "MISS missing_netlist: no FAIL line for the netlist (log: $bad/missing_netlist.log)"
    misses=$((misses + 1))
  fi

  for name in count_reset window_age; do
    rm -rf "$bad/$name"
    mkdir -p "$bad/$name"
    cp -r rtl "$bad/$name/rtl"
    patch -s -p1 -d "$bad/$name" <"$here/$name.patch" || fail "$name.patch does not apply"
    build_rtl "$bad/$name" "$bad/$name/rtl"
    run_starts "$name" "$bad/$name"
    caught=()
    for start in "${starts[@]}"; do
      [ "${verdict[$start]}" = fail ] && caught+=("$start")
    done
    echo "$name: caught from ${#caught[@]} of ${#starts[@]} start states (${caught[*]:-none})"

    # The bank count without reset must show from every nonzero start and never from zeros.
    # The window mutant only reports its outcome.
    if [ $name = count_reset ]; then
      if [ "${verdict[zeros]}" = pass ] && [ ${#caught[@]} -eq $((${#starts[@]} - 1)) ]; then
        echo "PASS $name: caught from every nonzero start, not from zeros"
      else
        echo "MISS $name: expected to be caught from every start but zeros"
        misses=$((misses + 1))
      fi
    fi
  done

  echo "$misses misses"
  [ "$misses" -eq 0 ]
  exit
fi

# RTL
netlist=$1
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$liberty" ] || fail "$liberty is missing"

build_rtl "$out/rtl" rtl
run_starts rtl "$out/rtl"
require_pass rtl
rtl_digest=${digest[zeros]}

# NETLIST
# The kit's Verilog cell models keep their flops in primitives that Verilator does not clock,
# so the cells come from the library's functions. The clock gate has none and uses the stand-in.
gate=$out/gate
mkdir -p "$gate"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $gate/cells.v" \
  >"$gate/cells.log" 2>&1 || fail "cell models from $liberty (log: $gate/cells.log)"
build "$gate" "$gate/cells.v" "$netlist"

# Each flop cell holds its state in IQ, which must be among the variables set at start. The
# spare flops drive nothing, so Verilator drops them, and their reset is tied, so they are counted
# apart (run b36: 66 of 5,498).
storage=$(awk '/^module /{name = $2; sub(/\(.*/, "", name)} /reg IQ;/{print name}' "$gate/cells.v" | sort -u)
read -r flops spares < <(awk -v list="$storage" 'BEGIN {n = split(list, cells, "\n"); for (i = 1; i <= n; i++) kind[cells[i]] = 1}
  $1 in kind {if ($2 ~ /^spare_/) spare++; else count++} END {print count + 0, spare + 0}' "$netlist")
seeded=$(cat "$gate"/obj/*.cpp | grep -c '__DOT__IQ = VL_SCOPED_RAND_RESET')
echo "gate: $flops flops in the netlist and $spares spare flops, $seeded set from the start state"
[ "$flops" -gt 0 ] && [ "$seeded" -eq "$flops" ] || fail "gate: $seeded of $flops flops take the start state"

run_starts gate "$gate"
require_pass gate
[ "${digest[zeros]}" = "$rtl_digest" ] || fail "gate and RTL residuals differ"
echo "PASS start states: RTL and netlist match the model from ${#starts[@]} start states (digest $rtl_digest)"
