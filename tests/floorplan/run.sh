#!/usr/bin/env bash
# Bad inputs for the floorplan checks' spare rules, at each level given
# (pimc_branch, pimc, at_limit). Each damaged copy must fail on the expected
# line. at_limit is the partition's at_limit database with its list of used
# spares, and needs AT_LIMIT_TIED_INPUTS (eco/eco.mk).
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${FLOORPLAN_TEST_OUT:-$root/build/floorplan_tests}
branch_placed=${BRANCH_PLACED_DB:-$root/build/pimc_branch/placed.odb}
branch_floorplan=${BRANCH_FLOORPLAN_DB:-$root/build/pimc_branch/floorplan.odb}
top_placed=${TOP_PLACED_DB:-$root/build/pimc/placed.odb}
at_limit_placed=${AT_LIMIT_PLACED_DB:-$root/build/pimc_branch/results/ihp-sg13g2/pimc_branch/at_limit/6_final.odb}
used_list=${AT_LIMIT_USED:-$root/build/pimc_branch/at_limit/cells.txt}
tied_inputs=${AT_LIMIT_TIED_INPUTS-}
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(pimc_branch pimc)

command -v openroad >/dev/null || { echo "FAIL openroad is not installed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
failures=0

# $1 level, $2 database; the check's output goes to stdout. at_limit reads
# used_list and tied_inputs, each left out when empty.
run_check() {
  case $1 in
    pimc_branch)
      (cd "$root" && PLACED_DB=$2 FLOORPLAN_DB=$branch_floorplan \
        timeout 900 openroad -exit -no_splash scripts/check_floorplan_branch.tcl) ;;
    at_limit)
      (cd "$root" && export PLACED_DB=$2 FLOORPLAN_DB=$branch_floorplan \
        && { [ -z "$used_list" ] || export SPARE_USED=$used_list; } \
        && { [ -z "$tied_inputs" ] || export SPARE_TIED_INPUTS="$tied_inputs"; } \
        && timeout 900 openroad -exit -no_splash scripts/check_floorplan_branch.tcl) ;;
    pimc)
      (cd "$root" && PLACED_DB=$2 timeout 900 openroad -exit -no_splash scripts/check_floorplan_top.tcl) ;;
  esac
}

# $1 level, $2 placed database, $3 damage, $4 pattern of the expected failure
expect_failure() {
  local log=$out/$1_$3.log
  local damaged=$out/$1_$3.odb
  if ! DAMAGE=$3 DAMAGE_IN=$2 DAMAGE_OUT=$damaged DAMAGE_USED=$used_list DAMAGE_TIED="$tied_inputs" \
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

# $1 case, $2 pattern of the expected failure, $3 list of used spares, $4
# inputs kept tied; the undamaged at_limit database
expect_list_failure() {
  local log=$out/at_limit_$1.log
  local used_list=$3 tied_inputs=$4
  run_check at_limit "$at_limit_placed" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "^FAIL .*$2" "$log"; then
    echo "PASS at_limit $1 rejected: $(grep -Em1 "^FAIL .*$2" "$log")"
  else
    echo "FAIL at_limit $1 not rejected as expected (status $status, see $log)"
    failures=$((failures + 1))
  fi
}

for level in "${levels[@]}"; do
  case $level in
    pimc_branch) placed=$branch_placed ;;
    pimc) placed=$top_placed ;;
    at_limit)
      placed=$at_limit_placed
      if [ -z "${AT_LIMIT_TIED_INPUTS+set}" ] || [ ! -f "$used_list" ]; then
        echo "FAIL at_limit needs AT_LIMIT_TIED_INPUTS and the list $used_list"
        failures=$((failures + 1))
        continue
      fi
      ;;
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
  expect_failure "$level" "$placed" untied "spare clusters broken: .*nand0/A not tied in its cluster"
  expect_failure "$level" "$placed" unpowered "off its supply"
  expect_failure "$level" "$placed" ungated "not under the spare clock gate"
  expect_failure "$level" "$placed" enabled "gate/GATE not tied low"
  [ "$level" = at_limit ] || continue

  # Used spares
  expect_failure "$level" "$placed" moved "spare clusters broken: .*not tied in its cluster"
  expect_failure "$level" "$placed" retied "of a used spare on a tie"
  expect_failure "$level" "$placed" undriven "of a used spare undriven"
  expect_failure "$level" "$placed" unloaded "of a used spare drives no load"
  expect_failure "$level" "$placed" loosened "is to stay tied but is not on its cluster's tie"

  # The list and the kept ties. The extra names are taken from the cluster of
  # the first used cell: an unused logic cell and a tie.
  first=$(sort "$used_list" | head -1)
  extra=""
  for role in inv0 inv1 nand0 nand1 nor0 nor1 aoi oai mux xor buf; do
    if ! grep -qx "${first%_*}_$role" "$used_list"; then
      extra=${first%_*}_$role
      break
    fi
  done
  cat "$used_list" > "$out/overlisted.txt"
  echo "$extra" >> "$out/overlisted.txt"
  cat "$used_list" > "$out/stray.txt"
  echo "${first%_*}_tie0" >> "$out/stray.txt"
  expect_list_failure unlisted "spare clusters broken: .*not tied in its cluster" "" ""
  expect_list_failure untold "of a used spare on a tie" "$used_list" ""
  expect_list_failure overlisted "${extra%_*}: .*${extra##*_}/[A-Z0-9]+ of a used spare on a tie" "$out/overlisted.txt" "$tied_inputs"
  expect_list_failure stray "no spare logic cell in use: ${first%_*}_tie0" "$out/stray.txt" "$tied_inputs"
  expect_list_failure missing "cannot read the used spare list" "$out/missing.txt" "$tied_inputs"
done

if [ $failures -gt 0 ]; then
  echo "floorplan bad inputs: $failures failures"
  exit 1
fi
echo "floorplan bad inputs: all rejected"
