#!/bin/sh
set -e
if [ $# -ne 2 ]; then
  echo "usage: $0 PATCHED_TREE WORK_DIR" >&2
  exit 2
fi
tree=$(cd "$1" && pwd)
mkdir -p "$2"
work=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)

# MUTANTS
# Each replaces the decoder or the select of at_limit in the patched RTL. A decoder that ignores
# one bit of D is caught only by a D one bit away from 16 or 240.
decoder='assign at_limit\[s\] = .*;'
cat > "$work/mutants.txt" <<'EOF'
ignore_d7_d5|assign at_limit[s] = delay[s][20:16] == 5'b10000;
ignore_d4|assign at_limit[s] = delay[s][19:16] == 4'd0 \&\& (delay[s][23:21] == 3'd0 || delay[s][23:21] == 3'd7);
ignore_d3|assign at_limit[s] = delay[s][18:16] == 3'd0 \&\& delay[s][20] \&\& (delay[s][23:21] == 3'd0 || delay[s][23:21] == 3'd7);
ignore_d0|assign at_limit[s] = delay[s][19:17] == 3'd0 \&\& delay[s][20] \&\& (delay[s][23:21] == 3'd0 || delay[s][23:21] == 3'd7);
ignore_d5|assign at_limit[s] = delay[s][20:16] == 5'b10000 \&\& (delay[s][23:22] == 2'd0 || delay[s][23:22] == 2'd3);
lower_only|assign at_limit[s] = delay[s][23:16] == DELAY_MIN[23:16];
upper_only|assign at_limit[s] = delay[s][23:16] == DELAY_MAX[23:16];
EOF

status=0
while IFS='|' read -r name line; do
  mutant=$work/$name
  rm -rf "$mutant" && mkdir -p "$mutant"
  sed "s/$decoder/$line/" "$tree/rtl/pimc_branch.sv" > "$mutant/pimc_branch.sv"
  if cmp -s "$mutant/pimc_branch.sv" "$tree/rtl/pimc_branch.sv"; then
    echo "$name: not applied"
    status=1
    continue
  fi
  files="$tree/rtl/pimc_sram_256x32.sv $(ls "$tree"/rtl/pimc_branch_*.sv | tr '\n' ' ') $mutant/pimc_branch.sv"
  if ECO_BRANCH_FILES="$files" "$here/bench.sh" branch "$tree" "$mutant/bench" > "$mutant/summary.txt" 2>&1; then
    echo "$name: survived"
    status=1
  else
    echo "$name: killed, $(grep -c FAIL "$mutant/summary.txt") of $(grep -c '^branch ' "$mutant/summary.txt") runs fail"
  fi
done < "$work/mutants.txt"

# The select of the other source.
mutant=$work/other_source
rm -rf "$mutant" && mkdir -p "$mutant"
sed 's/at_limit\[source_sel\]/at_limit[!source_sel]/' "$tree/rtl/pimc_branch.sv" > "$mutant/pimc_branch.sv"
files="$tree/rtl/pimc_sram_256x32.sv $(ls "$tree"/rtl/pimc_branch_*.sv | tr '\n' ' ') $mutant/pimc_branch.sv"
if ECO_BRANCH_FILES="$files" "$here/bench.sh" branch "$tree" "$mutant/bench" > "$mutant/summary.txt" 2>&1; then
  echo "other_source: survived"
  status=1
else
  echo "other_source: killed, $(grep -c FAIL "$mutant/summary.txt") of $(grep -c '^branch ' "$mutant/summary.txt") runs fail"
fi
exit $status
