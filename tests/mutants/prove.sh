#!/bin/bash
# Proves the miters of equivalence.sv with Yosys's SAT solver over all input values. The constant
# change of tail_high_constant is not equivalent, and its proof must fail with a counterexample.
set -u
cd "$(dirname "$0")"

status=0
for miter in tail_low_bit11:same tail_high_bit13:same farrow_limit_constant:same power_average_bit31:holds tail_high_constant:same; do
  module=${miter%%:*}
  signal=${miter##*:}
  log=$(yosys -p "read_slang --top $module equivalence.sv; prep -top $module; flatten; sat -prove $signal 1 -show-inputs" 2>&1)
  if echo "$log" | grep -q "no model found: SUCCESS"; then
    verdict=proved
  elif echo "$log" | grep -q "model found: FAIL"; then
    verdict=refuted
  else
    verdict="not run"
  fi
  expected=proved
  [ "$module" = tail_high_constant ] && expected=refuted
  if [ "$verdict" = "$expected" ]; then
    echo "PASS  $module: $verdict"
  else
    echo "FAIL  $module: $verdict, expected $expected"
    status=1
  fi
  if [ "$verdict" = refuted ]; then
    echo "$log" | grep -A3 "Signal Name" | sed "s/^/      /"
  fi
done
exit $status
