#!/usr/bin/env bash
# Tests of the antenna check (scripts/antenna/run.sh) on the small layouts of
# tests/cases/antenna/draw.py, and on inputs that it must reject.
# Usage: run.sh [OUT_DIR]   (default build/antenna_tests)
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
check=$root/scripts/antenna/run.sh
out=${1:-$root/build/antenna_tests}
case $out in
  /*) ;;
  *) out=$PWD/$out ;;
esac
rm -rf "$out"
mkdir -p "$out/cases"
misses=0

miss() {
  echo "MISS $1"
  misses=$((misses + 1))
}

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS and print PATTERN.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$out/$name.log status=0
  "$@" >"$log" 2>&1 || status=$?
  if [ "$status" -ne "$want" ]; then
    miss "$name: exit $status, expected $want (log: $log)"
  elif ! grep -Eq -- "$pattern" "$log"; then
    miss "$name: no line matches '$pattern' (log: $log)"
  else
    echo "PASS $name: $(grep -E -- "$pattern" "$log" | head -1)"
  fi
}

if ! python3 "$root/tests/cases/antenna/draw.py" "$out/cases" >"$out/draw.log" 2>&1; then
  cat "$out/draw.log"
  echo "antenna tests: the cases could not be drawn"
  exit 1
fi

# LAYOUTS
expect short 0 "PASS: no marker" "$check" "$out/cases/short.gds" short "$out/short"
expect long 1 "Ant.b_Metal3: 30[0-9] against 200" "$check" "$out/cases/long.gds" long "$out/long"
expect diode_m1 0 "PASS: no marker" "$check" "$out/cases/diode_m1.gds" diode_m1 "$out/diode_m1"
expect small_m1 1 "Ant.b_Metal3: 3[0-9][0-9] against 200" "$check" "$out/cases/small_m1.gds" small_m1 "$out/small_m1"
# The kit's own deck passes this layout, since it counts the diode that only Metal4 joins.
expect diode_m4 1 "Ant.b_Metal3: 30[0-9] against 200" "$check" "$out/cases/diode_m4.gds" diode_m4 "$out/diode_m4"

# An output folder given relative to the working folder, which KLayout alone would take as
# relative to the GDS's folder.
expect relative_out 0 "PASS: no marker" bash -c "cd '$out' && '$check' cases/short.gds short relative_out"

# INPUTS THAT MUST BE REJECTED
expect no_gds 1 "FAIL: no GDS" "$check" "$out/cases/none.gds" none "$out/no_gds"
expect wrong_top 1 "FAIL: KLayout exited" "$check" "$out/cases/long.gds" other "$out/wrong_top"

# A kit deck without one of the lines that the copy changes.
fake=$out/fake_pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$fake"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$kit/antenna.drc" >"$fake/antenna.drc"
expect changed_deck 1 "the kit's deck changed" env PDK_ROOT="$out/fake_pdk" "$check" "$out/cases/long.gds" long "$out/changed_deck"

# Reports with a rule missing, a ratio missing, or cut off.
report=$root/scripts/antenna/report.py
rules=$kit/sg13g2_tech_default.json
lyrdb=$out/long/antenna.lyrdb
if [ -f "$lyrdb" ]; then
  python3 - "$lyrdb" "$out" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
no_rule = re.sub(r"<category>\s*<name>'?Ant.g'?</name>.*?</category>", "", text, count=1, flags=re.S)
open(f"{sys.argv[2]}/no_rule.lyrdb", "w").write(no_rule)
open(f"{sys.argv[2]}/no_ratio.lyrdb", "w").write(text.replace("[#sum_m1_m3]", "[#other]"))
open(f"{sys.argv[2]}/cut.lyrdb", "w").write(text[: len(text) // 2])
EOF
  expect no_rule 2 "lacks the rules Ant.g" python3 "$report" "$out/no_rule.lyrdb" "$rules" long
  expect no_ratio 2 "without its ratio sum_m1_m3" python3 "$report" "$out/no_ratio.lyrdb" "$rules" long
  expect cut_report 2 "cannot be read" python3 "$report" "$out/cut.lyrdb" "$rules" long
else
  miss "reports: the long case wrote no report to damage"
fi

echo "antenna tests: $misses misses"
[ "$misses" -eq 0 ]
