#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

top_odb=$(absolute "${TOP_ODB:-$root/build/pimc/results/ihp-sg13g2/pimc/eco/6_final.odb}")
# {corner} in the path stands for slow or fast.
default_spef='build/pimc/spef_eco/pimc_{corner}.spef'
top_spef=$(absolute "${TOP_SPEF:-$root/$default_spef}")
branch_views=$(absolute "${BRANCH_VIEWS:-$root/build/pimc_branch/views_eco}")
adc_views=$(absolute "${ADC_VIEWS:-$root/views/adc}")
# The folder whose constraints/ holds the partition's mode SDC, for an edited copy.
sdc_root=$(absolute "${BRANCH_SDC_ROOT:-$root}")
out=$(absolute "${BUDGET_OUT:-$root/build/budgets}")
modes=${BUDGET_MODES:-func shift}
corners=${BUDGET_CORNERS:-slow fast}
threads=${BUDGET_THREADS:-4}

for tool in sta openroad timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool is not installed"
done
files=("$top_odb" "$branch_views/pimc_branch.v")
for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) fail "unknown corner $corner" ;;
  esac
  files+=("${top_spef//\{corner\}/$corner}" "$branch_views/pimc_branch_$corner.lib"
          "$branch_views/pimc_branch_$corner.spef" "$adc_views/quad_rx_adc_$corner.lib")
done
for mode in $modes; do
  files+=("$root/constraints/pimc_$mode.sdc" "$sdc_root/constraints/pimc_branch_$mode.sdc")
done
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Runs scripts/budgets/$2.tcl in tool $1 with a time-out of $3 seconds; it
# fails unless the script ends well and writes $4 in the run's folder.
run_session() {
  (cd "$root" && timeout "$3" "$1" -no_splash -no_init -threads "$threads" -exit "$here/$2.tcl") \
    >"$run/$2.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$run/$4" ]; then
    tail -20 "$run/$2.log"
    return 1
  fi
}

mkdir -p "$out"
rm -f "$out/summary.txt"
for file in "${files[@]}"; do
  echo "$(date -u -r "$file" +%FT%TZ) $file"
done >"$out/inputs.txt"

# One corner a session, so that no corner's clock latency leaks into the other's.
lines=()
for mode in $modes; do
  for corner in $corners; do
    run=$out/${mode}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    echo "budgets $mode at $corner"
    export BUDGET_MODE=$mode BUDGET_CORNER=$corner BUDGET_RUN=$run BRANCH_VIEWS=$branch_views \
      BRANCH_SDC_ROOT=$sdc_root ADC_VIEWS=$adc_views TOP_ODB=$top_odb \
      TOP_SPEF=${top_spef//\{corner\}/$corner} TOP_SDC=$root/constraints/pimc_$mode.sdc
    if ! run_session sta partition 1800 partition.txt; then
      lines+=("$mode $corner - - - - - - - - FAIL partition_session($status)")
    elif ! run_session openroad top 1800 groups.txt; then
      lines+=("$mode $corner - - - - - - - - FAIL top_session($status)")
    else
      mapfile -t found <"$run/groups.txt"
      lines+=("${found[@]}")
    fi
  done
done

# SUMMARY
# Margins in ns against the partition's outside share, on the setup side
# (late arrival, early required time) and the hold side.
{
  printf "%-6s %-5s %-8s %-10s %4s %4s %8s %-15s %8s %-15s %s\n" mode corner group copy pins held \
    setup_ns setup_port hold_ns hold_port result
  for line in "${lines[@]}"; do
    read -r mode corner group copy pins held setup setup_port hold hold_port verdict <<<"$line"
    if [[ ! "$verdict" =~ ^(PASS|FAIL\ .+)$ ]]; then
      verdict="FAIL unparsed"
    elif [ "$verdict" = PASS ] && ! [[ "$pins $held $setup $hold" =~ ^[0-9]+\ [0-9]+\ (-?[0-9.]+|-)\ (-?[0-9.]+|-)$ ]]; then
      verdict="FAIL unparsed"
    fi
    printf "%-6s %-5s %-8s %-10s %4s %4s %8s %-15s %8s %-15s %s\n" "$mode" "$corner" "$group" "$copy" "$pins" \
      "$held" "$setup" "$setup_port" "$hold" "$hold_port" "$verdict"
  done
} | tee "$out/summary.txt"

failed=$(grep -c " FAIL" "$out/summary.txt")
[ "$failed" -eq 0 ] || fail "partition budgets: $failed of ${#lines[@]} lines (summary: $out/summary.txt)"
echo "PASS partition budgets: ${#lines[@]} lines"
