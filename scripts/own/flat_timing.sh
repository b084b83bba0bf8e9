#!/usr/bin/env bash
# own-timing-flat: setup at SS and hold at SS and FF across both levels, modes func and shift (OpenSTA)
# usage: flat_timing.sh WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$1
threads=${FLAT_THREADS:-2}
verdict="FAIL (did not finish)"
trap 'echo "own-timing-flat: $verdict"; [[ $verdict == PASS* ]] && exit 0 || exit 1' EXIT

inputs=("$FLAT_TOP_NETLIST" "$FLAT_TILE_NETLIST")
parasitics=0
if [[ -n $FLAT_TOP_SPEF_DIR || -n $FLAT_TILE_SPEF_DIR ]]; then
  parasitics=1
  inputs+=("$FLAT_TOP_SPEF_DIR/SS.spef" "$FLAT_TOP_SPEF_DIR/FF.spef" "$FLAT_TILE_SPEF_DIR/SS.spef" "$FLAT_TILE_SPEF_DIR/FF.spef")
fi
for input in "${inputs[@]}"; do
  if [[ ! -r $input ]]; then
    verdict="FAIL (missing $input)"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
echo "flat: top $FLAT_TOP_NETLIST, tile $FLAT_TILE_NETLIST"

failures=0
checks=0
for mode in func shift; do
  for corner in SS FF; do
    log=$work/${mode}_$corner.log
    top_spef=
    tile_spef=
    if [[ $parasitics -eq 1 ]]; then
      top_spef=$FLAT_TOP_SPEF_DIR/$corner.spef
      tile_spef=$FLAT_TILE_SPEF_DIR/$corner.spef
    fi
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_SPEF=$top_spef FLAT_TILE_SPEF=$tile_spef \
      FLAT_PROPAGATED=$parasitics FLAT_LATENCIES= \
      timeout 3600 sta -no_init -threads "$threads" -exit scripts/own/flat_timing.tcl > "$log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] || ! grep -q "^flat: $mode $corner hold wns" "$log"; then
      grep -m 5 -E '^Error|error' "$log"
      verdict="FAIL (the $mode session at $corner did not finish)"
      exit 1
    fi

    # setup is judged at SS, hold at SS and FF
    judged_checks=$([[ $corner == SS ]] && echo "setup hold" || echo hold)
    grep -E "^flat: $mode $corner ((setup|hold) wns|(${judged_checks// /|}) worst path)" "$log"
    grep -m 1 'unannotated drivers' "$log" | sed "s/^/flat: $mode $corner parasitics: /"
    grep "^flat: $mode $corner domains:" "$log"
    for judged in $judged_checks; do
      checks=$((checks + 1))
      slack=$(awk -v check="$judged" '$4 == check && $6 == "slack" { print $7 }' "$log")
      if [[ -z $slack ]]; then
        verdict="FAIL (no $judged slack in the $mode session at $corner)"
        exit 1
      fi
      if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
        echo "flat: $mode $corner $judged misses by $slack ps"
        failures=$((failures + 1))
      fi
    done
  done
done

if [[ $parasitics -eq 0 ]]; then
  verdict="FAIL (timed without parasitics, so the figures are no sign-off)"
elif [[ $failures -ne 0 ]]; then
  verdict="FAIL (checks missed: $failures of $checks)"
else
  verdict="PASS"
fi
