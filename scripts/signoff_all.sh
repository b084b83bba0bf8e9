#!/usr/bin/env bash
# make signoff: both levels from their sources to GDS, the sign-off run at
# each level, the project's own checks, and a summary of what they gave.
# Each step runs as its own make or signoff call, so a step that fails stops
# only what depends on it; the summary says which steps did not run.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-5}
jobs=${SIGNOFF_JOBS:-6}
# SIGNOFF_RECORD=1 writes each level's figures into runs/signoff.csv.
# SIGNOFF_RELEASE=1 runs both levels with the release bars (make release),
# which compare the figures with that file and cannot write it.
run_mode=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other; record in a run of its own"
  exit 2
fi
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  run_mode=(--record)
fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  run_mode=(--release)
fi
out=build/signoff
steps=$out/steps.txt
mkdir -p "$out"
: > "$steps"

# step NAME LOG COMMAND...: runs the command with its output in LOG, and
# writes the step's result and time to the steps file
step() {
  local name=$1 log=$2
  shift 2
  local start=$SECONDS
  echo "signoff: step $name started $(date -u +%H:%M:%S)"
  "$@" > "$log" 2>&1
  local rc=$?
  local result=passed
  [ $rc -eq 0 ] || result="FAILED (exit $rc)"
  echo "$name $result $((SECONDS - start))" >> "$steps"
  echo "signoff: step $name $result in $((SECONDS - start)) s; log $log"
  return $rc
}

skipped() {
  echo "$1 not-run 0" >> "$steps"
  echo "signoff: step $1 not run, since $2 failed"
}

# A signoff run that could not be read or that fails outright is a failed step;
# OPEN (every failure pending) is not.
signoff_level() {
  local config=$1
  signoff run "$config" -j "$jobs" "${run_mode[@]}"
  local rc=$?
  [ $rc -eq 0 ]
}

total_start=$SECONDS
if step tile-flow $out/tile-flow.log make --no-print-directory tile-final tile-views THREADS="$threads"; then
  # the tile's sign-off run and the top's flow need only the tile's layout and views
  step tile-signoff $out/abus_tile.log signoff_level signoff/abus_tile.toml &
  tile_signoff=$!
  # The top's flow must not remake the tile while the tile's run reads it:
  # the tile's layout counts as up to date here, since tile-flow just made it.
  step top-flow $out/top-flow.log make --no-print-directory top-final THREADS="$threads" \
    -o build/tile/6_final.odb -o build/tile/6_final.gds
  top_flow=$?
  wait $tile_signoff
  if [ $top_flow -eq 0 ]; then
    step top-signoff $out/abus_top.log signoff_level signoff/abus_top.toml
  else
    skipped top-signoff top-flow
  fi
else
  skipped tile-signoff tile-flow
  skipped top-flow tile-flow
  skipped top-signoff tile-flow
fi
step own-checks $out/own-checks.log make --no-print-directory own-checks THREADS="$threads"
echo "total passed $((SECONDS - total_start))" >> "$steps"

${PYTHON_EXE:-python3} scripts/signoff_summary.py "$steps" $out/abus_tile $out/abus_top $out/own-checks.log \
  > $out/summary.txt
cat $out/summary.txt
! grep -q FAILED "$steps" && ! grep -q not-run "$steps"
