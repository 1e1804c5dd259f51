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
spoil pimc/constraints/pimc_func_slow.sdc sed '$a set_clock_uncertainty -setup 0.1 [all_clocks]'
expect_failure manifest files "pimc_func_slow.sdc differs from the manifest"

# FAST VIEW WITH SLOW NUMBERS
new_case corner
rm "$folder/pimc/pimc_func_fast.lib"
cp "$good/pimc/pimc_func_slow.lib" "$folder/pimc/pimc_func_fast.lib"
expect_failure corner corners "pimc_func_fast.lib has nom_voltage '1.08'"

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

# TOP TIMING MODEL WITHOUT ONE PIN
new_case model_pin
spoil pimc/pimc_func_slow.lib awk '/^    pin\("reg_ack"\)/ { skip = 1 } skip && /\{/ { depth += gsub(/\{/, "{") } skip && /\}/ { depth -= gsub(/\}/, "}") } !skip { print } skip && depth == 0 { skip = 0 }'
expect_failure model_pin model-pimc-func-slow "reg_ack (hold|setup)|port reg_ack not found"

# TOP TIMING MODEL WITHOUT ONE ARC
# The setup arc of tx_data[5] goes, so the port keeps only its hold check.
new_case model_arc
spoil pimc/pimc_func_slow.lib awk '
  /^    pin\("tx_data\[5\]"\)/ { in_pin = 1 }
  in_pin && /^      timing\(\) \{/ { held = $0; buffer = ""; depth = 1; in_arc = 1; next }
  in_arc {
    buffer = buffer "\n" $0
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      in_arc = 0
      if (buffer ~ /setup_rising/ && !dropped) { dropped = 1 } else { print held buffer }
    }
    next
  }
  in_pin && /^    \}/ { in_pin = 0 }
  { print }'
expect_failure model_arc model-pimc-func-slow "tx_data\[5\] setup"

# STAND-ALONE SDC THAT READS ANOTHER FILE
new_case sdc_source
spoil pimc_branch/constraints/pimc_branch_func_fast.sdc sed '1i source /opt/signoff/sdc.tcl'
expect_failure sdc_source sdc-pimc_branch-func-fast "reads another file"

# STAND-ALONE SDC WITH ONE BUDGET MOVED BY 10 PS
new_case sdc_budget
spoil pimc/constraints/pimc_func_slow.sdc awk '!done && /^set_input_delay .* -max .*tx_data\[3\]/ { $2 = sprintf("%.6f", $2 + 0.010); done = 1 } { print }'
expect_failure sdc_budget sdc-pimc-func-slow "tx_data\[3\] (late|setup)"

# PARASITICS WITHOUT THREE NETS
new_case spef
spoil pimc/pimc_fast.spef awk '/^\*D_NET / && dropped < 3 && $2 !~ /clk/ { dropped++; skip = 1 } !skip { print } /^\*END/ { skip = 0 }'
expect_failure spef timing-pimc-fast-func "3 loaded drivers without parasitics"

# MODE FILE WITH AN UNKNOWN PORT
new_case sdc
spoil pimc/constraints/pimc_func_typ.sdc sed '$a set_input_delay 1.0 -clock clk [get_ports no_such_port]'
expect_failure sdc timing-pimc-typ-func "port 'no_such_port' not found"

echo "$passed rejected, $failed not"
[ $failed -eq 0 ]
