#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
good=$(realpath "${1:-$root/build/handoff}")
work=$(realpath -m "${2:-$root/build/handoff_tests}")

for level in pimc pimc_branch quad_rx_adc; do
  [ -d "$good/$level" ] || { echo "FAIL $good/$level is missing; run make handoff first"; exit 1; }
done

passed=0
failed=0

# A case folder links every file of the good hand-off; a case then replaces
# the files it spoils with real ones.
new_case() {
  folder=$work/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -rs "$good/pimc" "$good/pimc_branch" "$good/quad_rx_adc" "$folder/"
}

spoil() {
  local file=$folder/$1
  shift
  rm -f "$file"
  "$@" <"$good/${file#$folder/}" >"$file"
}

# Runs the read-back steps $2 on the case folder; it must fail, with a
# summary line that matches $3.
expect_failure() {
  local name=$1 steps=$2 pattern=$3
  READBACK_STEPS=$steps "$root/scripts/handoff/read_back.sh" "$folder" >"$folder.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "^FAIL .*$pattern" "$folder/readback/summary.txt"; then
    passed=$((passed + 1))
    echo "PASS  $name rejected: $(grep -m1 '^FAIL' "$folder/readback/summary.txt" | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name not rejected as expected (exit $status, log $folder.log)"
  fi
}

# MISSING VIEW
new_case missing
rm "$folder/pimc_branch/pimc_branch_fast.lib"
expect_failure missing files "missing pimc_branch/pimc_branch_fast.lib"

# VIEW CHANGED AFTER THE MANIFEST
new_case manifest
cp "$good/MANIFEST" "$folder/"
spoil pimc/constraints/pimc_func.sdc sed '$a set_clock_uncertainty -setup 0.1 [all_clocks]'
expect_failure manifest files "pimc_func.sdc differs from the manifest"

# FAST VIEW WITH SLOW NUMBERS
new_case corner
rm "$folder/pimc/pimc_fast.lib"
cp "$good/pimc/pimc_slow.lib" "$folder/pimc/pimc_fast.lib"
expect_failure corner corners "pimc_fast.lib has nom_voltage '1.08'"

# ABSTRACT WITHOUT ONE PIN
new_case lef_pin
spoil pimc_branch/pimc_branch.lef awk '/^  PIN rx_valid$/ { skip = 1 } !skip { print } /^  END rx_valid$/ { skip = 0 }'
expect_failure lef_pin_partition lef-pimc_branch "pins differ between pimc_branch.v and pimc_branch.lef"
expect_failure lef_pin_top lef-pimc "pins differ between pimc_branch.lef and its Liberty"

# GDS OF THE WRONG LEVEL
new_case gds
rm "$folder/pimc/pimc.gds"
ln -s "$good/pimc_branch/pimc_branch.gds" "$folder/pimc/pimc.gds"
expect_failure gds gds-pimc "top cells \['pimc_branch'\]"

# TIMING VIEW WITHOUT THE PARTITION CELL
new_case liberty_cell
spoil pimc_branch/pimc_branch_slow.lib sed 's/^  cell ("*pimc_branch"*)/  cell (pimc_branch_old)/'
expect_failure liberty_cell timing-pimc-slow-func "module pimc_branch not found"

# TIMING VIEW CUT SHORT
new_case liberty_cut
spoil quad_rx_adc/quad_rx_adc_typ.lib head -n -5
expect_failure liberty_cut timing-pimc-typ-func "quad_rx_adc_typ.lib line [0-9]+, syntax error"

# TOP TIMING VIEW WITHOUT ONE PIN
new_case model_pin
spoil pimc/pimc_typ.lib awk '/^    pin\("reg_ack"\)/ { skip = 1 } skip && /\{/ { depth += gsub(/\{/, "{") } skip && /\}/ { depth -= gsub(/\}/, "}") } !skip { print } skip && depth == 0 { skip = 0 }'
expect_failure model_pin timing-pimc_model-typ-func "instance u_pimc port reg_ack not found"

# PARASITICS WITHOUT THREE NETS
new_case spef
spoil pimc/pimc_fast.spef awk '/^\*D_NET / && dropped < 3 && $2 !~ /clk/ { dropped++; skip = 1 } !skip { print } /^\*END/ { skip = 0 }'
expect_failure spef timing-pimc-fast-func "3 loaded drivers without parasitics"

# MODE FILE WITH AN UNKNOWN PORT
new_case sdc
spoil pimc/constraints/pimc_func.sdc sed '$a set_input_delay 1.0 -clock clk [get_ports no_such_port]'
expect_failure sdc timing-pimc_model-typ-func "port 'no_such_port' not found"

echo "$passed rejected, $failed not"
[ $failed -eq 0 ]
