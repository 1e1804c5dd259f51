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

# The eco variant, as make check-flat-timing reads it. The base variant's
# 6_final.v leaves out the antenna diodes that its 6_final.spef still names.
top_work=$root/build/pimc
branch_work=$root/build/pimc_branch
top_netlist=$(absolute "${TOP_NETLIST:-$top_work/results/ihp-sg13g2/pimc/eco/6_final.v}")
branch_netlist=$(absolute "${BRANCH_NETLIST:-$branch_work/results/ihp-sg13g2/pimc_branch/eco/6_final.v}")
# A SPEF path may hold {corner}, for parasitics scaled to each corner.
each_corner='{corner}'
top_spef=$(absolute "${TOP_SPEF:-$top_work/spef_eco/pimc_$each_corner.spef}")
branch_spef=$(absolute "${BRANCH_SPEF:-$branch_work/views_eco/pimc_branch_$each_corner.spef}")
# The partition's timing views, for the top's own session that finds the port reference.
branch_lib=$(absolute "${BRANCH_LIB:-$branch_work/views_eco/pimc_branch_$each_corner.lib}")
out=$(absolute "${FLAT_TIMING_OUT:-$root/build/flat_timing}")
modes=${FLAT_TIMING_MODES:-func shift}
corners=${FLAT_TIMING_CORNERS:-slow fast}
threads=${FLAT_TIMING_THREADS:-3}

for tool in sta timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool is not installed"
done
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
spefs=()
libs=()
for corner in $corners; do
  spefs+=("${top_spef//\{corner\}/$corner}" "${branch_spef//\{corner\}/$corner}")
  libs+=("${branch_lib//\{corner\}/$corner}")
done
for file in "$top_netlist" "$branch_netlist" "${spefs[@]}" "${libs[@]}" \
            "${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
            "${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
            "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
            "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" \
            "$root/views/adc/quad_rx_adc_slow.lib" "$root/views/adc/quad_rx_adc_fast.lib"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Runs scripts/flat_timing/$1.tcl in the project's root with a time-out of $2
# seconds; it fails unless the script ends well and writes $3 in the run's
# folder. Its log is $1.log there, and its status is left in $status.
run_sta() {
  (cd "$root" && timeout "$2" sta -no_splash -no_init -threads "$threads" -exit "$here/$1.tcl") \
    >"$run/$1.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$run/$3" ]; then
    tail -20 "$run/$1.log"
    return 1
  fi
}

# A mode is a name, read from constraints/pimc_NAME.sdc, or NAME=FILE.
mkdir -p "$out"
rm -f "$out/summary.txt"
for file in "$top_netlist" "$branch_netlist" $(printf "%s\n" "${spefs[@]}" "${libs[@]}" | sort -u); do
  echo "$(date -u -r "$file" +%FT%TZ) $file"
done >"$out/inputs.txt"
results=()
for mode in $modes; do
  name=${mode%%=*}
  sdc=$root/constraints/pimc_$name.sdc
  [ "$name" = "$mode" ] || sdc=$(absolute "${mode#*=}")
  [ -f "$sdc" ] || fail "$sdc is missing"

  # One corner a session, so that no corner's clock latency leaks into the other's.
  for corner in $corners; do
    run=$out/${name}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    echo "timing $name at $corner"
    export FLAT_MODE=$name FLAT_CORNER=$corner FLAT_OUT=$run FLAT_SDC=$sdc TOP_NETLIST=$top_netlist \
      BRANCH_NETLIST=$branch_netlist BRANCH_LIB=${branch_lib//\{corner\}/$corner} \
      TOP_SPEF=${top_spef//\{corner\}/$corner} BRANCH_SPEF=${branch_spef//\{corner\}/$corner}
    if ! run_sta reference 3600 reference.txt; then
      results+=("$name $corner - - - - - reference_failed($status)")
    elif ! run_sta flat_timing 7200 result.txt; then
      results+=("$name $corner - - - - - crashed($status)")
    else
      results+=("$(cat "$run/result.txt")")
    fi
  done
done

# SUMMARY
# A run passes with every SPEF name found, every net annotated and no negative slack.
notes=()
{
  printf "%-8s %-6s %10s %10s %10s %10s %12s  %s\n" mode corner setup_ns setup_tns hold_ns hold_tns unannotated result
  for line in "${results[@]}"; do
    read -r name corner setup setup_tns hold hold_tns unannotated extra <<<"$line"
    names=$out/${name}_$corner/spef_names.rpt
    reasons=()
    if [ -n "${extra:-}" ]; then
      reasons+=("$extra")
    elif ! [[ "$setup $hold $unannotated" =~ ^-?[0-9.]+\ -?[0-9.]+\ [0-9]+$ ]]; then
      reasons+=("unparsed")
    elif [ ! -f "$names" ]; then
      reasons+=("no_spef_names")
    else
      if [ -s "$names" ]; then
        reasons+=("spef_names")
        # An instance's pin also comes back as a net of the instance's name.
        missing=$(awk '$1 == "instance" { sub(/:[^:]*$/, "", $2) }
          { file = $3; sub(/:[0-9]+$/, "", file) } !seen[file " " $2]++ { print $2 }' "$names")
        count=$(wc -l <<<"$missing")
        first=$(head -3 <<<"$missing" | paste -sd ' ')
        [ "$count" -le 3 ] || first="$first ..."
        note="FAIL $name $corner: the SPEFs name $count instances or nets that the netlist lacks,"
        notes+=("$note $(wc -l <"$names") times ($first), list in $names")
      fi
      [ "$unannotated" = 0 ] || reasons+=("unannotated")
      awk -v slack="$setup" 'BEGIN { exit !(slack < 0) }' && reasons+=("setup")
      awk -v slack="$hold" 'BEGIN { exit !(slack < 0) }' && reasons+=("hold")
      awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup > 1e6 || hold > 1e6) }' && reasons+=("no_paths")
    fi
    verdict=PASS
    [ ${#reasons[@]} -eq 0 ] || verdict="FAIL ${reasons[*]}"
    printf "%-8s %-6s %10s %10s %10s %10s %12s  %s\n" "$name" "$corner" "$setup" "$setup_tns" "$hold" "$hold_tns" \
      "$unannotated" "$verdict"
  done
} >"$out/summary.txt"
cat "$out/summary.txt"
for note in "${notes[@]}"; do
  echo "$note"
done

failed=$(grep -c " FAIL" "$out/summary.txt")
[ "$failed" -eq 0 ] || fail "flat timing: $failed of ${#results[@]} runs (summary: $out/summary.txt)"
echo "PASS flat timing: ${#results[@]} runs"
