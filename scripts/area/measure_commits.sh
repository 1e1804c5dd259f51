#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$PWD

# An argument of the form tree:NAME takes the working tree's RTL as it is now.
for commit in "$@"; do
  tree=$root/build/commits/${commit#tree:}
  mkdir -p "$tree/plain"
  if [ "${commit#tree:}" != "$commit" ]; then
    name=${commit#tree:}
    rm -rf "$tree/rtl" && cp -r rtl "$tree/rtl"
  else
    name=$(git rev-parse --short "$commit")
    tree=$root/build/commits/$name
    mkdir -p "$tree/plain"
    git archive "$commit" rtl | tar -x -C "$tree"
  fi

  # PLAIN SYNTHESIS
  if [ ! -f "$tree/plain/stat.txt" ]; then
    PLAIN_RTL=$tree/rtl PLAIN_OUT=$tree/plain yosys -c scripts/area/plain_synth.tcl > "$tree/plain/yosys.log" 2>&1 \
      || { echo "$name: plain synthesis failed"; continue; }
  fi
  echo "== $name plain"
  python3 scripts/area/unit_cells.py "$tree/plain/stat.txt"

  # FLOW SYNTHESIS
  packages="$tree/rtl/pimc_pkg.sv $(ls $tree/rtl/*_pkg.sv | grep -v /pimc_pkg.sv)"
  sources=$(ls $tree/rtl/*.sv | grep -v _pkg.sv)
  report=$tree/flow/reports/ihp-sg13g2/pimc_branch/base/synth_stat.txt
  if [ ! -f "$report" ]; then
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=$root/flow/pimc_branch/config.mk \
      WORK_HOME="$tree/flow" FLOW_VARIANT=base NUM_CORES=4 "VERILOG_FILES=$(echo $packages $sources)" \
      do-yosys-canonicalize do-yosys > "$tree/flow.log" 2>&1 || { echo "$name: flow synthesis failed"; continue; }
  fi
  echo "== $name flow"
  python3 scripts/area/unit_cells.py "$report"
done
