#!/usr/bin/env bash
# Bad inputs for the floorplan checks' spare rules, at each level given
# (pimc_branch, pimc). Each damaged copy must fail on the expected line.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${FLOORPLAN_TEST_OUT:-$root/build/floorplan_tests}
branch_placed=${BRANCH_PLACED_DB:-$root/build/pimc_branch/placed.odb}
branch_floorplan=${BRANCH_FLOORPLAN_DB:-$root/build/pimc_branch/floorplan.odb}
top_placed=${TOP_PLACED_DB:-$root/build/pimc/placed.odb}
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(pimc_branch pimc)

command -v openroad >/dev/null || { echo "FAIL openroad is not installed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
failures=0

# $1 level, $2 database; the check's output goes to stdout
run_check() {
  case $1 in
    pimc_branch)
      (cd "$root" && PLACED_DB=$2 FLOORPLAN_DB=$branch_floorplan \
        timeout 900 openroad -exit -no_splash scripts/check_floorplan_branch.tcl) ;;
    pimc)
      (cd "$root" && PLACED_DB=$2 timeout 900 openroad -exit -no_splash scripts/check_floorplan_top.tcl) ;;
  esac
}

# $1 level, $2 placed database, $3 damage, $4 pattern of the expected failure
expect_failure() {
  local log=$out/$1_$3.log
  local damaged=$out/$1_$3.odb
  if ! DAMAGE=$3 DAMAGE_IN=$2 DAMAGE_OUT=$damaged \
      timeout 600 openroad -exit -no_splash "$here/damage.tcl" > "$out/$1_$3_damage.log" 2>&1 \
      || [ ! -s "$damaged" ]; then
    echo "FAIL $1 $3: the damaged copy was not written ($out/$1_$3_damage.log)"
    failures=$((failures + 1))
    return
  fi
  run_check "$1" "$damaged" > "$log" 2>&1
  local status=$?
  rm -f "$damaged"
  if [ $status -ne 0 ] && grep -Eq "^FAIL .*$4" "$log"; then
    echo "PASS $1 $3 rejected: $(grep -Em1 "^FAIL .*$4" "$log")"
  else
    echo "FAIL $1 $3 not rejected as expected (status $status, see $log)"
    failures=$((failures + 1))
  fi
}

for level in "${levels[@]}"; do
  case $level in
    pimc_branch) placed=$branch_placed ;;
    pimc) placed=$top_placed ;;
    *) echo "FAIL unknown level $level"; exit 1 ;;
  esac
  if [ ! -f "$placed" ]; then
    echo "FAIL $level: $placed is missing"
    failures=$((failures + 1))
    continue
  fi

  # The good database passes first, so that a failure below is the damage's.
  if run_check "$level" "$placed" > "$out/${level}_good.log" 2>&1; then
    echo "PASS $level good database passes"
  else
    echo "FAIL $level good database fails the check ($out/${level}_good.log)"
    failures=$((failures + 1))
    continue
  fi
  expect_failure "$level" "$placed" quadrant "from the nearest spare cluster"
  expect_failure "$level" "$placed" untied "spare clusters broken"
  expect_failure "$level" "$placed" unpowered "off its supply"
  expect_failure "$level" "$placed" ungated "not under the spare clock gate"
  expect_failure "$level" "$placed" enabled "gate/GATE not tied low"
done

if [ $failures -gt 0 ]; then
  echo "floorplan bad inputs: $failures failures"
  exit 1
fi
echo "floorplan bad inputs: all rejected"
