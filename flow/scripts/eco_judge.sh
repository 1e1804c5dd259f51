#!/usr/bin/env bash
# Judges an ECO pass at each corner and mode in sessions of their own; exit 0
# when every setup and hold slack is at least the margin, no slew or
# capacitance is over its limit and no driver is partly annotated, 1 when
# not, 2 when a session fails.
#   eco_judge.sh DB SPEF_DIR NAME SLOW_LIBS FAST_LIBS FUNC_SDC SHIFT_SDC MARGIN
set -uo pipefail
db=$1
spef_dir=$2
name=$3
slow_libs=$4
fast_libs=$5
func_sdc=$6
shift_sdc=$7
margin=$8
out=$spef_dir/judge
mkdir -p "$out"

# SESSIONS
pids=()
for corner in slow fast; do
  libs=$slow_libs
  [ "$corner" = fast ] && libs=$fast_libs
  for mode in func shift; do
    sdc=$func_sdc
    [ "$mode" = shift ] && sdc=$shift_sdc
    JUDGE_LIBS="$libs" JUDGE_SPEF=$spef_dir/${name}_$corner.spef JUDGE_DB=$db JUDGE_SDC=$sdc \
      JUDGE_NAME=$corner/$mode \
      timeout 1800 openroad -exit -no_splash -threads 1 "$(dirname "$0")/eco_judge.tcl" \
      > "$out/$corner-$mode.log" 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || { echo "judge: a session failed (logs in $out)"; exit 2; }
done

# VERDICT
clean=1
for log in "$out"/*.log; do
  line=$(grep '^JUDGE ' "$log")
  if [ -z "$line" ]; then
    echo "judge: no verdict in $log"
    exit 2
  fi
  echo "$line"
  read -r _ _ _ setup _ _ hold _ _ slew _ cap _ partial <<< "$line"
  awk -v s="$setup" -v h="$hold" -v m="$margin" 'BEGIN { exit !(s >= m && h >= m) }' || clean=0
  [ "$slew" -eq 0 ] && [ "$cap" -eq 0 ] && [ "$partial" -eq 0 ] || clean=0
done
if [ "$clean" -eq 1 ]; then
  echo "judge: clean at margin $margin ns"
  exit 0
fi
echo "judge: not clean at margin $margin ns"
exit 1
