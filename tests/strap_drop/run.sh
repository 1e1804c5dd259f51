#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
strap_drop=$root/scripts/strap_drop/run.sh

base=${STRAP_DROP_OUT:-$root/build/strap_drop}
case $base in
  /*) ;;
  *) base=$PWD/$base ;;
esac
out=$base/bad_inputs
rm -rf "$out"
mkdir -p "$out"
misses=0

# Runs the check, which must fail, and looks for the expected line in its output.
expect_failure() {
  local name=$1
  local pattern=$2
  local feeds=$3
  local log=$out/$name.log
  if FEEDS=$feeds STRAP_DROP_OUT=$out/$name "$strap_drop" >"$log" 2>&1; then
    echo "MISS $name: the check passed (log: $log)"
    misses=$((misses + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "MISS $name: no line matches '$pattern' (log: $log)"
    misses=$((misses + 1))
  elif [ -e "$out/$name/summary.txt" ]; then
    echo "MISS $name: the solver ran (log: $log)"
    misses=$((misses + 1))
  else
    echo "PASS $name: rejected"
  fi
}

# FEED LIST
# The list the check derives from the layout, whatever its verdict.
STRAP_DROP_OUT=$out/derived "$strap_drop" >"$out/derived.log" 2>&1
tail -n 4 "$out/derived.log"
list=$out/derived/feeds.txt
if [ ! -s "$list" ]; then
  echo "MISS the check wrote no feed list (log: $out/derived.log)"
  exit 1
fi

# The feed of a strap in the middle of the VSS list, and the line that must name its strap.
mapfile -t vss < <(grep -n '^VSS ' "$list")
pick=${vss[$(( ${#vss[@]} / 2 ))]}
number=${pick%%:*}
read -r net side x1 y1 x2 y2 <<<"${pick#*:}"
echo "removed feed: $net $side $x1 $y1 $x2 $y2"
strap="^FAIL $net strap [0-9.]+ ${y1//./\\.} [0-9.]+ ${y2//./\\.} um: $side end has"

# MISSING FEED
sed "${number}d" "$list" >"$out/missing.txt"
expect_failure missing_feed "$strap 0 feeds" "$out/missing.txt"

# DOUBLED FEED
sed "${number}p" "$list" >"$out/doubled.txt"
expect_failure doubled_feed "$strap 2 feeds" "$out/doubled.txt"

echo "$misses misses"
[ "$misses" -eq 0 ]
