#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
flat_timing=$root/scripts/flat_timing/run.sh

# The eco variant, as make check-flat-timing reads it. The base variant's
# 6_final.v leaves out the antenna diodes that its 6_final.spef still routes
# through, so loads past a diode read as partly annotated before any net is dropped.
top_work=$root/build/pimc
branch_work=$root/build/pimc_branch
export TOP_NETLIST=${TOP_NETLIST:-$top_work/results/ihp-sg13g2/pimc/eco/6_final.v}
export BRANCH_NETLIST=${BRANCH_NETLIST:-$branch_work/results/ihp-sg13g2/pimc_branch/eco/6_final.v}
export TOP_SPEF=${TOP_SPEF:-$top_work/spef_eco/pimc_\{corner\}.spef}
export BRANCH_SPEF=${BRANCH_SPEF:-$branch_work/views_eco/pimc_branch_\{corner\}.spef}
export BRANCH_LIB=${BRANCH_LIB:-$branch_work/views_eco/pimc_branch_\{corner\}.lib}
branch_spef=${BRANCH_SPEF//\{corner\}/slow}
out=${FLAT_TIMING_OUT:-$root/build/flat_timing}/bad_inputs
mkdir -p "$out"
misses=0

# Runs the check, which must fail, and looks for the expected lines in its output.
expect_failure() {
  local name=$1
  shift
  local log=$out/$name.log
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  if "$@" >"$log" 2>&1; then
    echo "MISS $name: the check passed (log: $log)"
    misses=$((misses + 1))
    return
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -Eq "$pattern" "$log"; then
      echo "MISS $name: no line matches '$pattern' (log: $log)"
      misses=$((misses + 1))
      return
    fi
  done
  echo "PASS $name: rejected"
}

[ -f "$branch_spef" ] || { echo "MISS $branch_spef is missing"; exit 1; }

# MISSING SPEF
expect_failure missing_spef "^FAIL .*/no_such.spef is missing" -- \
  env TOP_SPEF="$out/no_such.spef" FLAT_TIMING_OUT="$out/missing_spef" "$flat_timing"

# UNREADABLE PARTITION VIEW
# The top's own session, which finds the port reference, cannot read the partition's timing view.
printf 'library (broken) {\n  cell (pimc_branch) {\n' >"$out/broken.lib"
expect_failure broken_view "^func +slow .* FAIL reference_failed" -- \
  env BRANCH_LIB="$out/broken.lib" FLAT_TIMING_MODES=func FLAT_TIMING_CORNERS=slow \
  FLAT_TIMING_OUT="$out/broken_view" "$flat_timing"

# UNANNOTATED NETS
# Three inner nets leave the partition's SPEF, so twelve loaded drivers lose their parasitics.
python3 "$here/drop_nets.py" "$branch_spef" "$out/dropped.spef" --count 3 || exit 1
expect_failure dropped_nets "^func +slow .* 12  FAIL unannotated" -- \
  env BRANCH_SPEF="$out/dropped.spef" FLAT_TIMING_MODES=func FLAT_TIMING_CORNERS=slow \
  FLAT_TIMING_OUT="$out/dropped_nets" "$flat_timing"

# NAMES THE NETLIST LACKS
# An antenna diode that the netlist leaves out hangs off the driver of three
# inner nets. read_spef only warns and drops the node, and no load loses its
# wire, so annotation and slack alone would pass.
python3 "$here/add_diodes.py" "$branch_spef" "$out/diodes.spef" --count 3 || exit 1
expect_failure foreign_names "^func +slow .* 0  FAIL spef_names$" \
  "^FAIL func slow: the SPEFs name 3 instances or nets that the netlist lacks, 36 times \(ANTENNA_TEST_0 ANTENNA_TEST_1 ANTENNA_TEST_2\)" -- \
  env BRANCH_SPEF="$out/diodes.spef" FLAT_TIMING_MODES=func FLAT_TIMING_CORNERS=slow \
  FLAT_TIMING_OUT="$out/foreign_names" "$flat_timing"

# TIGHTENED PERIOD
# The functional mode at half its clk period.
cat >"$out/tight.sdc" <<EOF
set clk_period 3.6169
set reg_clk_period 20.0
set scan_hold 0

source $root/constraints/pimc_flow.sdc
EOF
expect_failure tight_period "^tight +slow .* FAIL .*setup" -- \
  env FLAT_TIMING_MODES="tight=$out/tight.sdc" FLAT_TIMING_CORNERS=slow \
  FLAT_TIMING_OUT="$out/tight_period" "$flat_timing"

echo "$misses misses"
[ "$misses" -eq 0 ]
