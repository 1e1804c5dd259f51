#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
budgets=$root/scripts/budgets/run.sh

out=${BUDGET_OUT:-$root/build/budgets}/bad_inputs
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

# MISSING SPEF
expect_failure missing_spef "^FAIL .*/no_such_slow.spef is missing" -- \
  env TOP_SPEF="$out/no_such_{corner}.spef" BUDGET_OUT="$out/missing_spef" "$budgets"

# TIGHTENED BUDGET
# A copy of the partition's SDC that leaves the outside a quarter of the
# period instead of 60%. The basis broadcast arrives 1.6 ns or more inside its
# share on run t14, and at most 0.35 periods (2.53 ns) less is left.
tight=$out/tight
rm -rf "$tight"
mkdir -p "$tight/constraints"
cp "$root"/constraints/pimc_branch_{common,func,shift}.sdc "$tight/constraints/"
sed -i 's/\[expr {0\.6 \* \$period}\]/[expr {0.25 * $period}]/' "$tight/constraints/pimc_branch_common.sdc"
if [ "$(grep -c '0\.25 \* \$period' "$tight/constraints/pimc_branch_common.sdc")" -ne 2 ]; then
  echo "MISS tight_budget: the SDC's two budget lines were not found"
  misses=$((misses + 1))
else
  expect_failure tight_budget \
    "^func +slow +basis +u_branch0 .* FAIL .*setup" "^func +slow +basis +u_branch3 .* FAIL .*setup" -- \
    env BRANCH_SDC_ROOT="$tight" BUDGET_MODES=func BUDGET_CORNERS=slow BUDGET_OUT="$out/tight_budget" "$budgets"
fi

echo "$misses misses"
[ "$misses" -eq 0 ]
