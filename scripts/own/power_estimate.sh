#!/usr/bin/env bash
# Power of an unrouted database at SS over the workload's window, for judging a clock tree before routing
# usage: power_estimate.sh tile|top DATABASE OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
if [[ $# -ne 3 || ( $1 != tile && $1 != top ) ]]; then
  echo "usage: power_estimate.sh tile|top DATABASE OUT_DIR"
  exit 2
fi
level=$1
database=$2
out=$3
verdict="FAIL (did not finish)"
trap 'echo "power-estimate: $verdict"; [[ $verdict == done* ]] && exit 0 || exit 1' EXIT
if [[ ! -r $database ]]; then
  verdict="FAIL (missing $database)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# Activity
# Sign-off's power check simulates the workload on the database's netlist
# and then stops at extraction, since nothing is routed yet. Only its
# activity file is used here.
config=$out/abus_${level}_estimate.toml
sed -e "s#^odb = .*#odb = \"$database\"#" signoff/abus_$level.toml > "$config"
signoff run "$config" --only power -j "${ESTIMATE_CORES:-3}" --out "$out/signoff" > "$out/signoff.log" 2>&1
activity=$out/signoff/activity/activity.tcl
if [[ ! -s $activity ]]; then
  tail -5 "$out/signoff.log"
  verdict="FAIL (the workload gave no activity file)"
  exit 1
fi
if ! grep -q 'extraction found no routed net' "$out/signoff.log"; then
  tail -5 "$out/signoff.log"
  verdict="FAIL (the power run did not stop where an unrouted database stops)"
  exit 1
fi

# Power with placement parasitics
ESTIMATE_LEVEL=$level ESTIMATE_DB=$database ESTIMATE_ACTIVITY=$activity \
  ESTIMATE_TILE_LIB=${ESTIMATE_TILE_LIB:-build/tile/views/abus_tile_slow.lib} \
  timeout 1800 openroad -no_init -threads 2 -exit scripts/own/power_estimate.tcl > "$out/estimate.log" 2>&1
if ! grep -q '^clock network:' "$out/estimate.log"; then
  tail -5 "$out/estimate.log"
  verdict="FAIL (no power report)"
  exit 1
fi
grep -E '^(Sequential|Combinational|Clock|Macro|Total) |^clock (cells|network):' "$out/estimate.log" | tee "$out/estimate.txt"
verdict="done, $out/estimate.txt"
