#!/usr/bin/env bash
# ANTENNA RATIOS IN THE GDS, LAYER BY LAYER
# Usage: run.sh GDS TOPCELL OUT_DIR [ODB]
#
# The kit's antenna deck counts a net as protected when a diode or a driver's drain lies anywhere
# on it, even where only a higher metal joins them, and check_antennas in the flow sees no gate or
# wire inside an SRAM or a partition, whose LEFs carry no such figures. This check runs a copy of
# the kit's deck, made in OUT_DIR at run time, in which diffusion protects the part of a net only
# from the layer on which it joins that part: at each metal and via layer, the ratio of the metal
# joined to a gate so far over the gate's area counts unless the same piece of net already holds
# diffusion of more than 0.16 um2, and the sum over the layers must stay under the kit's limits
# (Ant.b 200 for metal, Ant.d 20 for vias). Gates and wires inside the SRAMs and the partitions'
# GDS are read with the rest.
#
# The check fails on any marker of any rule, and when the kit's deck is not the one that the copy
# is made from, KLayout fails or times out, or the report lacks a rule. With the level's database,
# each marker is named by the instance over which it lies.
# Settings: ANTENNA_THREADS (default 4), ANTENNA_TIMEOUT in seconds (default 10800).
set -euo pipefail

if (($# < 3 || $# > 4)); then
  echo "usage: run.sh GDS TOPCELL OUT_DIR [ODB]"
  exit 2
fi
gds=$1
top=$2
out=$3
# KLayout writes a relative report path beside the GDS, so the folder is made absolute.
case $out in
  /*) ;;
  *) out=$PWD/$out ;;
esac
odb=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-10800}

fail() {
  echo "antenna: FAIL: $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
[ -f "$kit_deck" ] || fail "the kit's antenna deck $kit_deck is missing"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -z "$odb" ] || [ -f "$odb" ] || fail "no database at $odb"
command -v klayout >/dev/null || fail "klayout is not on PATH"

rm -rf "$out"
mkdir -p "$out"
deck=$out/strict.drc
# Diffusion counts at each layer only from the metal that joins it; the diode flag is left at 0,
# so that every ratio is judged against the limit without a diode (Ant.b, Ant.d).
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$kit_deck" >"$deck"
# Each of the four edits must have taken exactly once.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' \
               "area(d) > 0.16 ? 0 : area(#{var}) / area" "script_dir = '$deck_dir'"; do
  count=$(grep -cF -- "$pattern" "$deck" || true)
  [ "$count" -eq 1 ] || fail "the kit's deck changed: '$pattern' is in the copy $count times, not once"
done

echo "antenna: $gds ($top), $threads threads"
start=$(date +%s)
status=0
timeout "$limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" >"$out/klayout.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  fail "KLayout did not finish in $limit s (log: $out/klayout.log)"
elif [ "$status" -ne 0 ]; then
  tail -5 "$out/klayout.log"
  fail "KLayout exited with $status after $seconds s (log: $out/klayout.log)"
fi
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck stopped before its last rule (log: $out/klayout.log)"
# KLayout exits with 0 when it cannot write the report.
if grep -q "^ERROR" "$out/klayout.log"; then
  grep "^ERROR" "$out/klayout.log" | head -3
  fail "KLayout reported an error (log: $out/klayout.log)"
fi
echo "antenna: KLayout ran in $seconds s"

instances=
if [ -n "$odb" ]; then
  instances=$out/instances.tsv
  openroad -python -exit -no_splash "$here/instances.py" "$odb" "$instances" >"$out/instances.log" 2>&1 \
    || { tail -5 "$out/instances.log"; fail "the instances of $odb could not be listed"; }
fi
python3 "$here/report.py" "$out/antenna.lyrdb" "$deck_dir/sg13g2_tech_default.json" "$top" ${instances:+"$instances"} \
  | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
