#!/usr/bin/env bash
# Writes the hand-off's stand-alone SDC, its timing models and their wrapper
# SDC from the netlists and parasitics already in HANDOFF_DIR.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -eq 4 ] || fail "usage: generate.sh HANDOFF_DIR WORK_DIR RUN_NAME COMMIT"
handoff=$(realpath "$1")
work=$(realpath -m "$2")
run=$3
commit=$4
jobs=${HANDOFF_JOBS:-4}
threads=${HANDOFF_THREADS:-2}
command -v sta >/dev/null || fail "tool sta is not installed"
command -v python3 >/dev/null || fail "tool python3 is not installed"
rm -rf "$work"
mkdir -p "$work"

combinations() {
  for level in pimc_branch pimc; do
    for mode in func shift; do
      for corner in slow typ fast; do
        echo "$level $mode $corner"
      done
    done
  done
}

# Runs one sta session per level, mode and corner, $jobs at a time, each in
# the folder of its combination.
sessions() {
  local step=$1 script=$2
  export HANDOFF_DIR=$handoff
  combinations | xargs -P "$jobs" -L 1 bash -c '
    step=$0 script=$1 work=$2 threads=$3 level=$4 mode=$5 corner=$6
    folder=$work/${level}_${mode}_${corner}
    mkdir -p "$folder"
    log=$folder/$step.log
    if [ "$step" = wrapped ]; then
      export READBACK_MODEL=$folder/model.lib.raw
    fi
    if [ "$step" = wrapped ] || [ "$step" = netlist ]; then
      export READBACK_PORTS=$folder/$step.ports READBACK_REQUIRED=$folder/$step.required \
        READBACK_SDC=$HANDOFF_DIR/$level/wrapper/${level}_${mode}_${corner}.sdc
    fi
    READBACK_LEVEL=$level READBACK_MODE=$mode READBACK_CORNER=$corner READBACK_OUT=$folder \
      timeout 1800 sta -no_splash -no_init -threads "$threads" -exit "$script" >"$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^RESULT " "$log" || grep -Eqi "^\[?(warning|error)" "$log"; then
      echo "FAIL $step $level $mode $corner (exit $status, $log)"
      exit 255
    fi' "$step" "$script" "$work" "$threads" || fail "$step sessions"
}

# CONSTRAINTS AS SIGN-OFF READS THEM
sessions read "$here/sdc_session.tcl"
python3 "$here/sdc.py" "$work" "$handoff" "$run" "$commit" || fail "stand-alone SDC"

# TIMING MODELS
sessions model "$here/model.tcl"
python3 "$here/sdc.py" wrapper "$work" "$handoff" "$run" "$commit" || fail "wrapper SDC"
sessions netlist "$here/ports.tcl"
sessions wrapped "$here/ports.tcl"
while read -r level mode corner; do
  folder=$work/${level}_${mode}_${corner}
  python3 "$here/lib.py" "$folder/model.lib.raw" "$folder/netlist.required" "$folder/wrapped.required" \
    "$folder/model.lib.insertion" "$handoff/$level/${level}_${mode}_${corner}.lib" >"$folder/lib.log" 2>&1 ||
    fail "model of $level $mode $corner: $(tail -1 "$folder/lib.log")"
done < <(combinations)
echo "PASS generated the stand-alone SDC, timing models and wrapper SDC of run $run"
