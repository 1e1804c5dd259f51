#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Every commit since the base, at K = 2 on the locked vectors and four seeds, and at K = 3 and 5.
base=${1:-60f685f}
for commit in $base $(git rev-list --reverse "$base"..HEAD); do
  name=$(git rev-parse --short "$commit")
  tree=build/replay/$name
  rm -rf "$tree" && mkdir -p "$tree"
  git archive "$commit" rtl | tar -x -C "$tree"
  echo "== $name $(git log -1 --format=%s "$commit" | cut -c1-80)"
  RTL_DIR=$tree/rtl scripts/area/bench_seeds.sh locked 11 23 37 101
  RTL_DIR=$tree/rtl TAPS=3 scripts/area/bench_seeds.sh 5 11
  RTL_DIR=$tree/rtl TAPS=5 scripts/area/bench_seeds.sh 5
done
