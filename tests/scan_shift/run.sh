#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
shift_check=$root/scripts/scan_shift/run.sh

if [ $# -ne 1 ]; then
  echo "usage: $0 BRANCH_NETLIST" >&2
  exit 2
fi
netlist=$1
report=${BRANCH_SCAN_REPORT:-$root/build/pimc_branch/reports/ihp-sg13g2/pimc_branch/base/scan_chains.rpt}
out=${SCAN_SHIFT_OUT:-$root/build/scan_shift}/bad_inputs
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

for file in "$netlist" "$report"; do
  [ -f "$file" ] || { echo "MISS $file is missing"; exit 1; }
done

# MISSING FILES
expect_failure missing_netlist "^FAIL netlist .* is missing" -- \
  "$shift_check" pimc_branch "$out/no_such_netlist.v"
expect_failure missing_report "^FAIL scan report .* is missing" -- \
  env BRANCH_SCAN_REPORT="$out/no_such_report.rpt" "$shift_check" pimc_branch "$netlist"

# UNPARSED REPORT
{ head -n 3 "$report"; echo "chain 0 ends here"; tail -n +4 "$report"; } >"$out/unparsed.rpt"
expect_failure unparsed_report "unparsed line 4" "^FAIL scan report" -- \
  env BRANCH_SCAN_REPORT="$out/unparsed.rpt" "$shift_check" pimc_branch "$netlist"

# BROKEN CHAINS
# Chain 1 is cut, chain 2 skips a flop, and the report lists chain 3 one flop short.
python3 "$here/break_chains.py" "$netlist" "$report" "$out/broken.v" "$out/broken.rpt" || exit 1
length2=$(awk '$1 == 2' "$report" | wc -l)
length3=$(awk '$1 == 3' "$report" | wc -l)
expect_failure broken_chains \
  "^PASS chain 0: " \
  "^FAIL chain 1: scan_out follows scan_in at no delay" \
  "^FAIL chain 2: $((length2 - 1)) flops measured, $length2 reported" \
  "^FAIL chain 3: $length3 flops measured, $((length3 - 1)) reported" \
  "^FAIL pimc_branch: 1 of 4 chains" -- \
  env BRANCH_SCAN_REPORT="$out/broken.rpt" SCAN_SHIFT_OUT="$out/broken" \
  "$shift_check" pimc_branch "$out/broken.v"

# SYNTHETIC TOP
# A small gate-level top around four copies of the partition, until the top's own netlist
# exists. Its report lists chain 4 one flop short.
python3 "$here/make_top.py" "$out/top.v" "$out/top.rpt" || exit 1
sed '$d' "$out/top.rpt" >"$out/top_short.rpt"
length4=$(awk '$1 == 4' "$out/top.rpt" | wc -l)
expect_failure top_report \
  "^PASS chain 0: " \
  "^PASS chain 3: " \
  "^FAIL chain 4: $length4 flops measured, $((length4 - 1)) reported" \
  "^FAIL pimc: 4 of 5 chains" -- \
  env BRANCH_SCAN_REPORT="$report" TOP_SCAN_REPORT="$out/top_short.rpt" SCAN_SHIFT_OUT="$out/top" \
  "$shift_check" pimc "$out/top.v" "$netlist"

echo "$misses misses"
[ "$misses" -eq 0 ]
