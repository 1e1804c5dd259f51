#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 BUILD_DIR [OUT_DIR]" >&2
  exit 2
fi
build=$(cd "$1" 2>/dev/null && pwd) || fail "build folder $1 is missing"
out=${2:-$root/build/integration}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
threads=${INTEGRATION_THREADS:-2}
limit=${INTEGRATION_TIMEOUT:-1800}

for tool in openroad sta timeout python3; do
  command -v "$tool" >/dev/null || fail "tool $tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# INPUTS
top=$build/pimc
branch=$build/pimc_branch
inputs=(
  "$top/views_eco/pimc.lef" "$top/views_eco/pimc.v" "$top/results/ihp-sg13g2/pimc/eco/6_final.odb"
  "$top/results/ihp-sg13g2/pimc/eco/6_final.v" "$top/reports/ihp-sg13g2/pimc/base/scan_chains.rpt"
  "$branch/views_eco/pimc_branch.lef" "$branch/results/ihp-sg13g2/pimc_branch/eco/6_final.odb"
  "$branch/results/ihp-sg13g2/pimc_branch/eco/6_final.v"
  "$branch/reports/ihp-sg13g2/pimc_branch/base/scan_chains.rpt"
  "$build/signoff/pimc/report.json" "$build/signoff/pimc/power/instances.tsv"
  "$build/signoff/pimc_branch/report.json" "$build/signoff/pimc_branch/power/instances.tsv"
)
for corner in slow fast; do
  inputs+=("$top/views_eco/pimc_$corner.lib" "$top/spef_eco/pimc_$corner.spef"
    "$branch/views_eco/pimc_branch_$corner.lib" "$branch/views_eco/pimc_branch_$corner.spef")
done
missing=0
for file in "${inputs[@]}"; do
  [ -s "$file" ] || { echo "missing $file"; missing=$((missing + 1)); }
done
[ $missing -eq 0 ] || fail "$missing inputs missing in $build"
for file in "${inputs[@]}"; do
  echo "$(date -u -r "$file" +%FT%TZ) $file"
done >"$out/inputs.txt"

# Runs one session in the project's root into $out/$1.log and prints its
# lines that start with $2. A session fails when it ends badly or prints none.
failures=0
session() {
  local name=$1 prefix=$2
  shift 2
  (cd "$root" && INTEGRATION_BUILD=$build INTEGRATION_OUT=$out timeout "$limit" "$@") >"$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -Eq "^$prefix " "$out/$name.log"; then
    echo "FAIL $name exit $status: $(grep -Ei 'error|fail' "$out/$name.log" | tail -1)"
    failures=$((failures + 1))
    return
  fi
  grep -E "^($prefix|NOTE) " "$out/$name.log"
}

# OUTLINE AND PINS
for level in pimc pimc_branch; do
  INTEGRATION_LEVEL=$level INTEGRATION_LEF=$build/$level/views_eco/$level.lef \
    session "pins_$level" "(OUTLINE|PINS|SUPPLY)" openroad -no_init -no_splash -threads 1 -exit "$here/pins.tcl"
done

# CLOCKS
# One corner a session, each level as its sign-off reads it, then both levels flat.
for corner in slow fast; do
  for level in pimc pimc_branch; do
    INTEGRATION_LEVEL=$level INTEGRATION_CORNER=$corner \
      session "clocks_${level}_$corner" "(INSERTION|PIN|MEAN)" \
      openroad -no_init -no_splash -threads "$threads" -exit "$here/clocks.tcl"
  done
  INTEGRATION_CORNER=$corner session "flat_$corner" FLAT \
    sta -no_init -no_splash -threads "$threads" -exit "$here/flat.tcl"
done

# CLOCK GATES
# Enable pins of the clock gates at setup on the slow corner and at hold on
# the fast one, each level as in the clock sessions.
for corner in slow fast; do
  for level in pimc pimc_branch; do
    INTEGRATION_LEVEL=$level INTEGRATION_CORNER=$corner \
      session "gates_${level}_$corner" GATES \
      openroad -no_init -no_splash -threads "$threads" -exit "$here/clock_gates.tcl"
  done
done

# SCAN CHAINS
# Flops per chain from the flow's reports. The top's report holds its own
# segments, and chains 0 to 3 also run through the four partition copies.
# The shift time is the longest chain at the shift mode's 40 ns.
chain_lengths() {
  awk '
    NF != 3 || $1 !~ /^[0-9]+$/ { print "unparsed scan report line " NR > "/dev/stderr"; bad = 1; exit }
    { count[$1]++; if ($1 + 1 > chains) chains = $1 + 1 }
    END {
      if (bad || !chains) exit 1
      for (chain = 0; chain < chains; chain++) printf "%d ", count[chain]
    }' "$1"
}
scan_line() {
  local level=$1 longest=0 length
  shift
  for length in "$@"; do
    [ "$length" -gt "$longest" ] && longest=$length
  done
  awk -v level="$level" -v chains="$*" -v longest="$longest" \
    'BEGIN { printf "SCAN %s chains %s, longest %d, shift %.2f us at 25 MHz\n", level, chains, longest, longest * 0.040 }'
}
if branch_chains=($(chain_lengths "$branch/reports/ihp-sg13g2/pimc_branch/base/scan_chains.rpt")) &&
   top_segments=($(chain_lengths "$top/reports/ihp-sg13g2/pimc/base/scan_chains.rpt")) &&
   [ ${#branch_chains[@]} -eq 4 ] && [ ${#top_segments[@]} -eq 5 ]; then
  scan_line pimc_branch "${branch_chains[@]}"
  top_chains=()
  for chain in 0 1 2 3; do
    top_chains+=($((top_segments[chain] + 4 * branch_chains[chain])))
  done
  top_chains+=("${top_segments[4]}")
  echo "SCAN pimc segments ${top_segments[*]}"
  scan_line pimc "${top_chains[@]}"
else
  echo "FAIL scan reports: unparsed, or not 4 partition chains and 5 top segments"
  failures=$((failures + 1))
fi

# POWER
# The sign-off's power at typical on the workload, split by what draws it.
python3 - "$build/signoff" <<'EOF' || failures=$((failures + 1))
import csv, json, sys

signoff = sys.argv[1]
branch_mw = None
for level in ("pimc_branch", "pimc"):
    figures = json.load(open(f"{signoff}/{level}/report.json"))["figures"]
    parts = {}
    with open(f"{signoff}/{level}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cell = row["cell"]
            group = "standard cells" if cell.startswith("sg13g2_") else cell
            parts[group] = parts.get(group, 0.0) + float(row["total_w"]) * 1e3
    if level == "pimc":
        if branch_mw is None:
            sys.exit("FAIL no partition power")
        parts["pimc_branch"] = 4 * branch_mw
    else:
        branch_mw = figures["power_mw"]
    split = ", ".join(f"{name} {value:.2f}" for name, value in sorted(parts.items()))
    print(f"POWER {level} {figures['power_mw']:.2f} mW (sum {sum(parts.values()):.2f}): {split}; "
          f"workload {figures['workload_ns']:.0f} ns")
EOF

[ $failures -eq 0 ] || fail "$failures steps (logs in $out)"
echo "PASS integration figures of $build (logs in $out)"
