#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

top_odb=$(absolute "${TOP_ODB:-$root/build/pimc/results/ihp-sg13g2/pimc/eco/6_final.odb}")
top_power=$(absolute "${TOP_POWER:-$root/build/signoff/pimc/power/instances.tsv}")
branch_report=$(absolute "${BRANCH_REPORT:-$root/build/signoff/pimc_branch/report.json}")
tech_lef=$(absolute "${TECH_LEF:-${FLOW_HOME:-}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}")
feeds=${FEEDS:+$(absolute "$FEEDS")}
out=$(absolute "${STRAP_DROP_OUT:-$root/build/strap_drop}")
threads=${STRAP_DROP_THREADS:-4}
limit_pct=1.5

for tool in openroad python3 timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool is not installed"
done
for file in "$top_odb" "$top_power" "$branch_report" "$tech_lef" ${feeds:+"$feeds"}; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$out"
rm -f "$out"/{summary.txt,instance_power.txt,feeds_given.txt,strap_drop.log} "$out"/VDD.* "$out"/VSS.*
if [ -n "$feeds" ]; then
  cp "$feeds" "$out/feeds_given.txt" || fail "cannot copy $feeds"
  feeds=$out/feeds_given.txt
fi
rm -f "$out/feeds.txt"
for file in "$top_odb" "$top_power" "$branch_report" "$tech_lef"; do
  echo "$(date -u -r "$file" +%FT%TZ) $file"
done >"$out/inputs.txt"

# INSTANCE POWER
# The partition copies show 0 W in the top's list and take the partition's
# own figure at the workload.
python3 - "$top_power" "$branch_report" "$out/instance_power.txt" <<'EOF' || exit 1
import json
import math
import sys

power_path, report_path, out_path = sys.argv[1:]
copies = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]
header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    stop(f"{report_path}: {error}")
branch_mw = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
if type(branch_mw) not in (int, float) or not math.isfinite(branch_mw) or branch_mw <= 0:
    stop(f"{report_path}: figures.power_mw is not a positive number: {branch_mw!r}")

try:
    with open(power_path) as file:
        lines = file.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    stop(f"{power_path}: {error}")
if not lines or lines[0].split("\t") != header:
    stop(f"{power_path}: header is not {' '.join(header)}")

power = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(header) or not fields[0]:
        stop(f"{power_path} line {number}: unparsed: {line!r}")
    name, cell = fields[:2]
    try:
        internal, switching, leakage, total = (float(field) for field in fields[2:])
    except ValueError:
        stop(f"{power_path} line {number}: unparsed value: {line!r}")
    # Internal power can be slightly negative (antenna diodes).
    if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
        stop(f"{power_path} line {number}: value out of range: {line!r}")
    if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
        stop(f"{power_path} line {number}: total is not the sum of its parts: {line!r}")
    if name in power:
        stop(f"{power_path} line {number}: {name} is listed twice")
    if name in copies:
        if cell != "pimc_branch" or total != 0:
            stop(f"{power_path} line {number}: {name} should be pimc_branch at 0 W: {line!r}")
        total = branch_mw / 1000.0
    power[name] = total

missing = [name for name in copies if name not in power]
if missing:
    stop(f"{power_path}: no line for {' '.join(missing)}")
with open(out_path, "w") as file:
    for name, watts in power.items():
        file.write(f"{name}\t{watts!r}\n")
print(f"power: {len(power)} instances, {1000.0 * sum(power.values()):.2f} mW in all, "
      f"{branch_mw:.2f} mW for each partition copy")
EOF

# SOLVE
start=$SECONDS
(cd "$root" && TOP_ODB=$top_odb TECH_LEF=$tech_lef INSTANCE_POWER=$out/instance_power.txt FEEDS_IN=$feeds \
  STRAP_DROP_OUT=$out timeout 3600 openroad -no_splash -no_init -threads "$threads" -exit "$here/strap_drop.tcl") \
  >"$out/strap_drop.log" 2>&1
status=$?
grep -E '^(FAIL|resistance|VDD:|VSS:|feeds from)' "$out/strap_drop.log"
[ $status -eq 0 ] || fail "strap drop: openroad ended with status $status after $((SECONDS - start)) s (log: $out/strap_drop.log)"

# A solver error or warning means the figures cannot be trusted.
messages=$(grep -E '^\[(ERROR|WARNING) |^Error|Segmentation|Aborted' "$out/strap_drop.log")
[ -z "$messages" ] || fail "strap drop: solver messages (log: $out/strap_drop.log)"$'\n'"$messages"
for net in VDD VSS; do
  grep -q "All shapes on net $net are connected" "$out/strap_drop.log" \
    || fail "strap drop: no connectivity report for $net (log: $out/strap_drop.log)"
  [ ! -s "$out/$net.errors" ] || fail "strap drop: $net has unconnected shapes ($out/$net.errors)"
done

# SUMMARY
[ -f "$out/summary.txt" ] || fail "strap drop: no summary (log: $out/strap_drop.log)"
verdicts=()
nets=0
while read -r net drop_mv drop_pct instance x y current_ma feeds count; do
  if ! [[ "$net" =~ ^(VDD|VSS)$ && "$drop_mv $drop_pct $x $y $current_ma" =~ ^([0-9.]+\ ){4}[0-9.]+$ \
          && "$feeds $count" =~ ^[1-9][0-9]*\ [1-9][0-9]*$ ]]; then
    fail "strap drop: unparsed summary line: $net $drop_mv $drop_pct $instance $x $y $current_ma $feeds $count"
  fi
  verdict=PASS
  if awk -v pct="$drop_pct" -v limit="$limit_pct" 'BEGIN { exit !(pct > limit) }'; then
    verdict=FAIL
    verdicts+=("$net drop $drop_pct% exceeds $limit_pct%")
  fi
  printf '%s  worst drop %s mV (%s%% of 1.2 V) at %s (%s, %s um)  current %s mA  feeds %s  %s\n' \
    "$net" "$drop_mv" "$drop_pct" "$instance" "$x" "$y" "$current_ma" "$feeds" "$verdict"
  nets=$((nets + 1))
done <"$out/summary.txt"
[ "$nets" -eq 2 ] || fail "strap drop: $nets of 2 nets in $out/summary.txt"
echo "strap drop: $((SECONDS - start)) s in openroad (log: $out/strap_drop.log)"
[ ${#verdicts[@]} -eq 0 ] || fail "strap drop: ${verdicts[*]}"
echo "PASS strap drop"
