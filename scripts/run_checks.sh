#!/usr/bin/env bash
# Usage: run_checks.sh [--lane | --chain] [--cpus N] [SETTING=VALUE ...] CHECK ... [--lane ...]
# The checks of a lane run in order, beside every other lane. A chain is a lane whose later checks
# need its first, so they are not run when the first fails. SETTING=VALUE words are passed to
# make for each check of their lane. Without --lane or --chain, all checks form one lane.
# --cpus keeps a lane on the last N processors, for tools that size their own thread pools.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks
results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT

# LANES
kinds=()
cpus=()
lanes=()
names=()
while (($#)); do
  word=$1
  shift
  case $word in
    --lane) kinds+=(lane); cpus+=(""); lanes+=("") ;;
    --chain) kinds+=(chain); cpus+=(""); lanes+=("") ;;
    --cpus)
      if ((${#lanes[@]} == 0)) || [[ ! ${1:-} =~ ^[1-9][0-9]*$ ]]; then
        echo "run_checks.sh: --cpus needs a lane before it and a count after it"
        exit 2
      fi
      cpus[-1]=$1
      shift
      ;;
    -*) echo "run_checks.sh: unknown option $word"; exit 2 ;;
    *)
      if ((${#lanes[@]} == 0)); then
        kinds+=(lane)
        cpus+=("")
        lanes+=("")
      fi
      lanes[-1]+=" $word"
      if [[ $word != *=* ]]; then
        if [[ " ${names[*]} " == *" $word "* ]]; then
          echo "run_checks.sh: $word is named twice, and its log would be overwritten"
          exit 2
        fi
        names+=("$word")
      fi
      ;;
  esac
done

# One check: its status goes to a file, its result line and the log's tail are printed at once,
# so that the lines of other lanes do not fall in between.
run_check() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  if "${pin[@]}" make --no-print-directory "$@" "check-$name" >"$log" 2>&1; then
    echo PASS >"$results/$name"
    printf 'PASS  %s  %d s  (log: %s)\n' "$name" $((SECONDS - start)) "$log"
    return 0
  fi
  echo FAIL >"$results/$name"
  printf 'FAIL  %s  %d s  (log: %s)\n%s\n' "$name" $((SECONDS - start)) "$log" \
    "$(tail -15 "$log" | cut -c1-200 | sed 's/^/      /')"
  return 1
}

run_lane() {
  local kind=$1
  local pin=()
  if [ -n "$2" ]; then
    local list
    list=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[-int(sys.argv[1]):])))' "$2")
    pin=(taskset -c "$list")
  fi
  local words
  read -ra words <<<"$3"
  local settings=()
  local checks=()
  local word
  for word in "${words[@]}"; do
    if [[ $word == *=* ]]; then
      settings+=("$word")
    else
      checks+=("$word")
    fi
  done

  local failed=""
  local name
  for name in "${checks[@]}"; do
    if [ -n "$failed" ]; then
      echo "not run: $failed, which it needs, failed" >"build/checks/$name.log"
      echo FAIL >"$results/$name"
      printf 'FAIL  %s  0 s  (log: %s)  not run after %s failed\n' "$name" "build/checks/$name.log" "$failed"
      continue
    fi
    if ! run_check "$name" "${settings[@]}" && [ "$kind" = chain ] && [ "$name" = "${checks[0]}" ]; then
      failed=$name
    fi
  done
}

start=$SECONDS
pids=()
for index in "${!lanes[@]}"; do
  run_lane "${kinds[$index]}" "${cpus[$index]}" "${lanes[$index]}" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# CLOSING COUNT
# A check with no status file did not finish (its lane was killed), which counts as a failure.
passed=0
failed=0
for name in "${names[@]}"; do
  status=$(cat "$results/$name" 2>/dev/null)
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -n "$status" ] || echo "FAIL  $name  no result  (log: build/checks/$name.log)"
  fi
done

echo "$passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
