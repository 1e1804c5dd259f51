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
ignore_d1|assign at_limit[s] = {delay[s][19:18], delay[s][16]} == 3'd0 \&\& delay[s][20] \&\& (delay[s][23:21] == 3'd0 || delay[s][23:21] == 3'd7);
ignore_d2|assign at_limit[s] = {delay[s][19], delay[s][17:16]} == 3'd0 \&\& delay[s][20] \&\& (delay[s][23:21] == 3'd0 || delay[s][23:21] == 3'd7);
ignore_d5|assign at_limit[s] = delay[s][20:16] == 5'b10000 \&\& (delay[s][23:22] == 2'd0 || delay[s][23:22] == 2'd3);
ignore_d6|assign at_limit[s] = delay[s][20:16] == 5'b10000 \&\& delay[s][23] == delay[s][21];
ignore_d7|assign at_limit[s] = delay[s][20:16] == 5'b10000 \&\& delay[s][22] == delay[s][21];
lower_only|assign at_limit[s] = delay[s][23:16] == DELAY_MIN[23:16];
upper_only|assign at_limit[s] = delay[s][23:16] == DELAY_MAX[23:16];
EOF

echo "other_source|at_limit[!source_sel]" >> "$work/mutants.txt"

# Each mutant runs the partition bench on both vector sets and the top bench on its limits case,
# and must fail at both levels.
status=0
while IFS='|' read -r name line; do
  mutant=$work/$name
  rm -rf "$mutant" && mkdir -p "$mutant"
  if [ "$name" = other_source ]; then
    sed "s/at_limit\[source_sel\]/$line/" "$tree/rtl/pimc_branch.sv" > "$mutant/pimc_branch.sv"
  else
    sed "s/$decoder/$line/" "$tree/rtl/pimc_branch.sv" > "$mutant/pimc_branch.sv"
  fi
  if cmp -s "$mutant/pimc_branch.sv" "$tree/rtl/pimc_branch.sv"; then
    echo "$name: not applied"
    status=1
    continue
  fi
  files="$tree/rtl/pimc_sram_256x32.sv $(ls "$tree"/rtl/pimc_branch_*.sv | tr '\n' ' ') $mutant/pimc_branch.sv"
  ECO_BRANCH_FILES="$files" "$here/bench.sh" branch "$tree" "$mutant/branch" > "$mutant/summary.txt" 2>&1 || true
  ECO_BRANCH_FILES="$files" "$here/bench.sh" top "$tree" "$mutant/top" limits >> "$mutant/summary.txt" 2>&1 || true
  branch=$(grep -c '^branch .*: FAIL' "$mutant/summary.txt" || true)
  top=$(grep -c '^top limits: FAIL' "$mutant/summary.txt" || true)
  echo "$name: $branch of 2 partition runs and $top of 1 top run fail"
  [ "$branch" -gt 0 ] && [ "$top" -gt 0 ] || status=1
done < "$work/mutants.txt"
exit $status
