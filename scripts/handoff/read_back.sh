#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: read_back.sh HANDOFF_DIR"
handoff=$(realpath "$1")
out=$handoff/readback
threads=${READBACK_THREADS:-2}
limit=${READBACK_TIMEOUT:-1800}
corners="slow typ fast"

for tool in openroad sta timeout python3; do
  command -v "$tool" >/dev/null || fail "tool $tool is not installed"
done
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"

# STEPS
# The netlists are read with their stand-alone SDC at every corner in the
# functional mode, and once, at typical, in shift mode. The SDC and the timing
# models are compared port by port at slow and fast in both modes.
steps=(files corners lef-pimc_branch lef-pimc gds-pimc_branch gds-pimc)
for level in pimc_branch pimc; do
  for corner in $corners; do
    steps+=("timing-$level-$corner-func")
  done
  steps+=("timing-$level-typ-shift")
done
for kind in sdc model; do
  for level in pimc_branch pimc; do
    for mode in func shift; do
      for corner in slow fast; do
        steps+=("$kind-$level-$mode-$corner")
      done
    done
  done
done
[ -z "${READBACK_STEPS:-}" ] || steps=($READBACK_STEPS)

mkdir -p "$out"
rm -f "$out/summary.txt"

# Runs one step into $out/$step.log. It passes when the command ends well,
# prints its RESULT line and no warning or error.
run_step() {
  local step=$1
  shift
  local log=$out/$step.log
  if declare -F "$1" >/dev/null; then
    "$@" >"$log" 2>&1
  else
    (cd "$out" && READBACK_OUT=$out HANDOFF_DIR=$handoff timeout "$limit" "$@") >"$log" 2>&1
  fi
  local status=$?
  local warnings
  warnings=$(grep -Eci '^\[?(warning|error)' "$log")
  local result
  result=$(grep -m1 '^RESULT ' "$log" | cut -d' ' -f2-)
  if [ $status -ne 0 ]; then
    echo "FAIL $step exit $status: $(grep -Ei 'error|fail|missing' "$log" | tail -1)"
  elif [ "$warnings" -ne 0 ]; then
    echo "FAIL $step $warnings warnings: $(grep -Ei -m1 '^\[?warning|^\[?error' "$log")"
  elif [ -z "$result" ]; then
    echo "FAIL $step no result"
  else
    check_result "$step" $result
  fi
}

# The timing figures must be numbers, with paths, and every loaded net annotated.
check_result() {
  local step=$1
  shift
  if [[ $step == timing-* ]]; then
    local figures
    figures=$(sed -E 's/.*setup_ns=(\S+) hold_ns=(\S+) unannotated=(\S+).*/\1 \2 \3/' <<<"$*")
    read -r setup hold unannotated <<<"$figures"
    if ! [[ "$setup $hold $unannotated" =~ ^-?[0-9.]+\ -?[0-9.]+\ [0-9]+$ ]]; then
      echo "FAIL $step unparsed: $*"
      return
    elif awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup > 1e6 || hold > 1e6 || setup < -1e6) }'; then
      echo "FAIL $step no constrained paths: $*"
      return
    elif [ "$unannotated" -ne 0 ]; then
      echo "FAIL $step $unannotated loaded drivers without parasitics: $*"
      return
    fi
  fi
  echo "PASS $step $*"
}

# Every file of the list is there, with the size and checksum of the manifest.
check_files() {
  local missing=0
  while read -r level file folder source; do
    [ -s "$handoff/$file" ] || { echo "missing $file"; missing=$((missing + 1)); }
  done <"$here/views.txt"
  [ $missing -eq 0 ] || return 1
  [ -f "$handoff/MANIFEST" ] || { echo "missing MANIFEST"; return 1; }
  local changed=0 entries=0
  while IFS=$'\t' read -r level file bytes sum source; do
    entries=$((entries + 1))
    if [ "$(stat -L -c %s "$handoff/$file")" != "$bytes" ] || \
       [ "$(sha256sum "$handoff/$file" | cut -d' ' -f1)" != "$sum" ]; then
      echo "error: $file differs from the manifest"
      changed=$((changed + 1))
    fi
  done < <(awk -F'\t' 'NF == 5 && $1 != "level"' "$handoff/MANIFEST")
  [ $changed -eq 0 ] || return 1
  [ $entries -eq "$(wc -l <"$here/views.txt")" ] || { echo "error: the manifest lists $entries files"; return 1; }
  echo "RESULT files=$entries manifest=matched"
}

# Each Liberty file is characterized at its own corner's supply.
check_corners() {
  local -A supply=([slow]=1.08 [typ]=1.2 [fast]=1.32)
  local wrong=0
  for lib in "$handoff"/*/*_{slow,typ,fast}.lib; do
    local corner=${lib%.lib}
    corner=${corner##*_}
    local voltage
    voltage=$(awk -F'[:;]' '$1 ~ /^ *nom_voltage *$/ { print $2 + 0; exit }' "$lib")
    if [ "$voltage" != "${supply[$corner]}" ]; then
      echo "error: $lib has nom_voltage '$voltage', expected ${supply[$corner]}"
      wrong=$((wrong + 1))
    fi
  done
  [ $wrong -eq 0 ] && echo "RESULT liberty_files=$(ls "$handoff"/*/*.lib | wc -l)"
}

# One table of every port's times and slacks (ports.tcl), in the step's own
# folder: level, mode, corner, SDC ("project" for the level's own mode SDC),
# table, and the timing model to read in a wrapper, if any.
port_table() {
  local level=$1 mode=$2 corner=$3 sdc=$4 table=$5 model=${6:-}
  local folder
  folder=$(dirname "$table")
  (
    [ -z "$model" ] || export READBACK_MODEL=$model
    HANDOFF_DIR=$handoff READBACK_OUT=$folder READBACK_LEVEL=$level READBACK_MODE=$mode \
      READBACK_CORNER=$corner READBACK_SDC=$sdc READBACK_PORTS=$table \
      timeout "$limit" sta -no_splash -no_init -threads "$threads" -exit "$here/ports.tcl" \
      >"${table%.tsv}.log" 2>&1
  )
  local status=$?
  [ $status -eq 0 ] || echo "error: ports.tcl exit $status for $table"
  grep -Ei '^\[?(warning|error)' "${table%.tsv}.log"
  return $status
}

# Runs two port tables side by side; fails if either fails.
both() {
  "${@:1:6}" &
  local first=$!
  "${@:7}" &
  local second=$!
  wait $first
  local status=$?
  wait $second || status=1
  return $status
}

# The stand-alone SDC against the level's own mode SDC, which sign-off reads
# with its helper from the project.
compare_sdc() {
  local level=$1 mode=$2 corner=$3
  local folder=$out/sdc-$level-$mode-$corner
  rm -rf "$folder"
  mkdir -p "$folder"
  both port_table "$level" "$mode" "$corner" project "$folder/project.tsv" \
    port_table "$level" "$mode" "$corner" "$handoff/$level/constraints/${level}_${mode}_${corner}.sdc" \
    "$folder/alone.tsv" || return 1
  python3 "$here/compare.py" sdc "$folder/project.tsv" "$folder/alone.tsv"
}

# The timing model in a wrapper against the netlist with its parasitics, both
# under the model's wrapper SDC.
compare_model() {
  local level=$1 mode=$2 corner=$3
  local folder=$out/model-$level-$mode-$corner
  local sdc=$handoff/$level/wrapper/${level}_${mode}_${corner}.sdc
  rm -rf "$folder"
  mkdir -p "$folder"
  both port_table "$level" "$mode" "$corner" "$sdc" "$folder/netlist.tsv" \
    port_table "$level" "$mode" "$corner" "$sdc" "$folder/model.tsv" \
    "$handoff/$level/${level}_${mode}_${corner}.lib" || return 1
  python3 "$here/compare.py" model "$folder/netlist.tsv" "$folder/model.tsv"
}

for step in "${steps[@]}"; do
  start=$SECONDS
  case $step in
    files) line=$(run_step "$step" check_files) ;;
    corners) line=$(run_step "$step" check_corners) ;;
    lef-*)
      line=$(READBACK_LEVEL=${step#lef-} run_step "$step" \
        openroad -exit -no_splash -threads "$threads" "$here/lef.tcl") ;;
    gds-pimc_branch)
      line=$(run_step "$step" "$PYTHON_EXE" "$here/gds.py" "$handoff/pimc_branch/pimc_branch.gds" \
        "$handoff/pimc_branch/pimc_branch.lef" pimc_branch) ;;
    gds-pimc)
      # The ADC stays a black box, for the chip to merge from the analog team's GDS.
      line=$(run_step "$step" "$PYTHON_EXE" "$here/gds.py" "$handoff/pimc/pimc.gds" \
        "$handoff/pimc/pimc.lef" pimc quad_rx_adc) ;;
    sdc-*)
      IFS=- read -r _ level mode corner <<<"$step"
      line=$(run_step "$step" compare_sdc "$level" "$mode" "$corner") ;;
    model-*)
      IFS=- read -r _ level mode corner <<<"$step"
      line=$(run_step "$step" compare_model "$level" "$mode" "$corner") ;;
    timing-*)
      IFS=- read -r _ level corner mode <<<"$step"
      line=$(READBACK_LEVEL=$level READBACK_CORNER=$corner READBACK_MODE=$mode run_step "$step" \
        sta -no_splash -no_init -threads "$threads" -exit "$here/timing.tcl") ;;
    *) line="FAIL $step unknown step" ;;
  esac
  echo "$line ($((SECONDS - start)) s)" | tee -a "$out/summary.txt"
done

# VERDICT
total=${#steps[@]}
passed=$(grep -c '^PASS ' "$out/summary.txt")
verdict=PASS
[ "$passed" -eq "$total" ] || verdict=FAIL
# The manifest takes the verdict of a whole read-back alone, in place of an earlier one.
if [ -z "${READBACK_STEPS:-}" ] && [ -f "$handoff/MANIFEST" ]; then
  awk '/^readback\t/ { exit } { print }' "$handoff/MANIFEST" | sed '${/^$/d}' >"$handoff/MANIFEST.partial"
  printf "\nreadback\t%s\t%d of %d steps passed\n" "$verdict" "$passed" "$total" >>"$handoff/MANIFEST.partial"
  mv "$handoff/MANIFEST.partial" "$handoff/MANIFEST"
fi
[ $verdict = PASS ] || fail "read-back: $((total - passed)) of $total steps (summary: $out/summary.txt)"
echo "PASS read-back: $total steps"
