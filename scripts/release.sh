#!/usr/bin/env bash
# make release: the release run of a checkout. It builds both levels, signs
# them off with the release bars, which fail on any open item, and runs the
# own checks (make signoff with SIGNOFF_RELEASE=1); then it builds and reads
# back the hand-off views (make handoff). Start it from a clean checkout with
# an empty build folder; it stops at the first step that fails.
#
# The release runs write their reports to build/signoff/NAME, where the own
# checks and the summary read them. They compare their figures with the
# committed runs/signoff.csv, which signoff lets no release run write:
# figures that moved are recorded first, by SIGNOFF_RECORD=1 make signoff or
# signoff run --record in a run of its own, and committed.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-5}
jobs=${SIGNOFF_JOBS:-6}
out=build/release
mkdir -p "$out"
log=$out/steps.txt
: > "$log"

commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain) ]]; then
  echo "release: the checkout differs from $commit; a release starts from a clean one"
  exit 1
fi
echo "release: commit $commit, threads $threads, signoff cores $jobs"

# step NAME COMMAND...: runs the command, logs its result and time
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "release: step $name started $(date -u +%H:%M:%S)"
  "$@"
  local rc=$?
  local result=passed
  [ $rc -eq 0 ] || result="FAILED (exit $rc)"
  echo "$name $result $((SECONDS - start))" >> "$log"
  echo "release: step $name $result in $((SECONDS - start)) s"
  return $rc
}

start=$SECONDS
step signoff env THREADS="$threads" SIGNOFF_JOBS="$jobs" SIGNOFF_RELEASE=1 \
  make --no-print-directory signoff > "$out/signoff.log" 2>&1
signoff=$?
# the verdict of each release run; the step's own line follows it in the log
for level in abus_tile abus_top; do
  echo "release: $level: $(grep '^SIGNOFF ' "build/signoff/$level.log" 2>/dev/null | tail -1)"
done
if [ $signoff -ne 0 ]; then
  tail -30 "$out/signoff.log"
  exit 1
fi
step handoff make --no-print-directory handoff THREADS="$threads" \
  > "$out/handoff.log" 2>&1 || { tail -30 "$out/handoff.log"; exit 1; }
echo "total $((SECONDS - start))" >> "$log"
# a release leaves its checkout as it found it
status=$(git status --porcelain)
[ -z "$status" ] || echo "$status"
[ -z "$status" ]
