#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

out=${HANDOFF_DIR:?HANDOFF_DIR is not set}
run=${RUN_NAME:-unnamed}
declare -A folders=(
  [BRANCH_RESULTS]=${HANDOFF_BRANCH_RESULTS:?}
  [BRANCH_VIEWS]=${HANDOFF_BRANCH_VIEWS:?}
  [TOP_RESULTS]=${HANDOFF_TOP_RESULTS:?}
  [TOP_VIEWS]=${HANDOFF_TOP_VIEWS:?}
  [TOP_SPEF]=${HANDOFF_TOP_SPEF:?}
  [ADC_VIEWS]=${HANDOFF_ADC_VIEWS:?}
)
work=${HANDOFF_WORK:-${out%/}_work}

# SOURCES
# Every view must be there before anything is replaced.
missing=0
while read -r level file folder source; do
  [ "$folder" = GENERATED ] && continue
  path=${folders[$folder]}/$source
  [ -s "$path" ] || { echo "missing $path"; missing=$((missing + 1)); }
done <"$here/views.txt"
[ $missing -eq 0 ] || fail "$missing views missing"

# COPY
# Only the hand-off's own entries are removed, since HANDOFF_DIR may be shared.
mkdir -p "$out"
rm -rf "$out/pimc" "$out/pimc_branch" "$out/quad_rx_adc" "$out/readback" "$out/MANIFEST"
while read -r level file folder source; do
  [ "$folder" = GENERATED ] && continue
  mkdir -p "$(dirname "$out/$file")"
  cp "${folders[$folder]}/$source" "$out/$file" || fail "copy of $file"
done <"$here/views.txt"

# GENERATED VIEWS
# Stand-alone SDC, timing models per mode and their wrapper SDC, from the
# netlists and parasitics just copied.
commit=$(git -C "$root" rev-parse HEAD) || fail "no git commit"
"$here/generate.sh" "$out" "$work" "$run" "$(git -C "$root" rev-parse --short HEAD)" || fail "generated views"
while read -r level file folder source; do
  [ "$folder" != GENERATED ] || [ -s "$out/$file" ] || fail "$file was not generated"
done <"$here/views.txt"

# MANIFEST
state=clean
[ -z "$(git -C "$root" status --porcelain --untracked-files=no)" ] || state=dirty
{
  printf "run\t%s\n" "$run"
  printf "commit\t%s\t%s\n" "$commit" "$state"
  printf "change\t%s\n" "${HANDOFF_CHANGE:-none}"
  printf "collected\t%s\n" "$(date -u +%FT%TZ)"
  printf "\nlevel\tfile\tbytes\tsha256\tsource\n"
  while read -r level file folder source; do
    origin="scripts/handoff/generate.sh"
    [ "$folder" = GENERATED ] || origin=$(realpath "${folders[$folder]}/$source")
    printf "%s\t%s\t%s\t%s\t%s\n" "$level" "$file" "$(stat -c %s "$out/$file")" \
      "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$origin"
  done <"$here/views.txt"
} >"$out/MANIFEST.partial" || fail "manifest"
mv "$out/MANIFEST.partial" "$out/MANIFEST"
echo "collected $(wc -l <"$here/views.txt") views in $out"
