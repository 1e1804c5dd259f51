#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
commit=$(git rev-parse --short "$1")
shift
work=$PWD/build/variants/$commit
mkdir -p "$work"
printf '// no operator maps\n' > "$work/empty_map.v"
git archive "$commit" rtl | tar -x -C "$work"
packages="$work/rtl/pimc_pkg.sv $(ls $work/rtl/*_pkg.sv | grep -v /pimc_pkg.sv)"
sources=$(ls $work/rtl/*.sv | grep -v _pkg.sv)

run() {
  local name=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=$PWD/flow/pimc_branch/config.mk \
    WORK_HOME="$work" FLOW_VARIANT="$name" NUM_CORES=4 "VERILOG_FILES=$(echo $packages $sources)" "$@" \
    do-yosys-canonicalize do-yosys \
    > "$work/$name.log" 2>&1 || { echo "$name: failed"; tail -5 "$work/$name.log"; return; }
  echo "== $name: $*"
  python3 scripts/area/unit_cells.py "$work/reports/ihp-sg13g2/pimc_branch/$name/synth_stat.txt"
}

for variant in "$@"; do
  case $variant in
    generic_pass) run generic_pass SYNTH_ARGS= ;;
    speed_script) run speed_script ABC_AREA=0 ;;
    flat) run flat SYNTH_HIERARCHICAL=0 ;;
    brent_kung) run brent_kung "SYNTH_OPERATIONS_ARGS=-extra-map $work/empty_map.v" ;;
    period_7000) run period_7000 ABC_CLOCK_PERIOD_IN_PS=7000 ;;
    flat_generic) run flat_generic SYNTH_HIERARCHICAL=0 SYNTH_ARGS= ;;
    keep_units) run keep_units SYNTH_MINIMUM_KEEP_SIZE=3500 ;;
    near_plain) run near_plain SYNTH_ARGS= SYNTH_HIERARCHICAL=0 ABC_AREA=0 "SYNTH_OPERATIONS_ARGS=-extra-map $work/empty_map.v" ;;
    *) echo "unknown variant $variant" ;;
  esac
done
