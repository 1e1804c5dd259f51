#!/usr/bin/env bash
# Runs the checks named on the command line and prints one line per check and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks
passed=0
failed=0
failures=()

for name in "$@"; do
  log=build/checks/$name.log
  start=$SECONDS
  if make --no-print-directory "check-$name" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s  (log: $log)"
    tail -15 "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
