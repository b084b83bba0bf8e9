#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed. Two lanes run
# side by side: the function checks (simulation) and the layout steps, each at
# half of THREADS.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
lane_threads=$(( threads > 1 ? threads / 2 : 1 ))
out=build/signoff
results=$out/ci-results.txt
mkdir -p "$out"
: > "$results"

# step NAME COMMAND...: the command's result and time go to the results file
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $name"
  if "$@"; then
    echo "$name passed $((SECONDS - start))" >> "$results"
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    echo "$name FAILED $((SECONDS - start))" >> "$results"
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# A signoff run prints its verdict last; PARTIAL is the best verdict of --only and --early.
signoff_step() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  signoff run "$@" -j "$lane_threads" > "$log" 2>&1
  local rc=$?
  tail -n 40 "$log"
  [ $rc -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

function_lane() {
  step top-function signoff_step $out/ci-top-function.log signoff/abus_top.toml \
    --only lock,design,bench,mutants,coverage --out $out/ci-top-function
  step tile-function signoff_step $out/ci-tile-function.log signoff/abus_tile.toml \
    --only lock,design,bench --out $out/ci-tile-function
}

layout_lane() {
  step tile-place make --no-print-directory tile-place THREADS="$lane_threads"
  step tile-early signoff_step $out/ci-tile-early.log signoff/abus_tile.toml \
    --early build/tile/5_place.odb --out $out/ci-tile-early
  step tile-floorplan-check make --no-print-directory tile-floorplan-check THREADS="$lane_threads"
  # The views that the top reads in CI come from the placed tile; routing is not part of CI.
  step tile-views make --no-print-directory tile-views THREADS="$lane_threads" \
    TILE_ABSTRACT_SOURCE=build/tile/5_place.odb TILE_ABSTRACT_SPEF=
  step top-synth make --no-print-directory top-synth THREADS="$lane_threads"
  step top-early signoff_step $out/ci-top-early.log signoff/abus_top.toml \
    --early build/top/1_synth.v --out $out/ci-top-early
}

function_lane > $out/ci-function-lane.log 2>&1 &
function_pid=$!
layout_lane > $out/ci-layout-lane.log 2>&1
wait $function_pid
cat $out/ci-function-lane.log $out/ci-layout-lane.log

passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' FAILED ' "$results")
expected=8
grep ' FAILED ' "$results" | while read -r name _; do echo "ci: failed step $name"; done
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) of $expected steps gave a result"
  failed=$((failed + expected - passed - failed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
