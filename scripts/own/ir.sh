#!/usr/bin/env bash
# own-ir: drop per rail at 1.25 times the workload's power in every tile instance and in the top
# usage: ir.sh WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$1
threads=${IR_THREADS:-2}
scale=1.25
verdict="FAIL (did not finish)"
trap 'echo "own-ir: $verdict"; [[ $verdict == PASS* ]] && exit 0 || exit 1' EXIT

for input in "$IR_TILE_DB" "$IR_TOP_DB" "$IR_VSRC_DIR/bumps_VDD.vsrc" "$IR_VSRC_DIR/bumps_VSS.vsrc" \
    "${IR_TILE_POWER_FILE:-}" "${IR_TOP_POWER_FILE:-}"; do
  if [[ ! -r $input ]]; then
    verdict="FAIL (missing $input)"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
mkdir -p "${XDG_RUNTIME_DIR:=$work/runtime}"
chmod 700 "$XDG_RUNTIME_DIR"
export XDG_RUNTIME_DIR

run_level() {
  local level=$1 database=$2 power_file=$3 tile_power=$4
  IR_LEVEL=$level IR_WORK=$work IR_DB=$database IR_POWER=$power_file IR_TILE_POWER=$tile_power \
    QT_QPA_PLATFORM=offscreen timeout 3600 openroad -no_init -threads "$threads" scripts/own/ir.tcl \
    > "$work/$level.log" 2>&1
  local status=$?
  grep -E '^ir:' "$work/$level.log"
  if [[ $status -ne 0 || ! -s $work/${level}_VSS_ir.png ]]; then
    grep -m 5 -E 'Error|ERROR' "$work/$level.log"
    return 1
  fi
  # The solver's own total, for each rail, is the power set for it.
  local set_power solved
  set_power=$(awk '{ print $1 }' "$work/${level}_power.txt")
  solved=$(awk '/^Total power/ { print $4 }' "$work/$level.log")
  if [[ $(wc -w <<< "$solved") -ne 2 ]]; then
    echo "ir: the solver's log of the $level does not give its total power for both rails"
    return 1
  fi
  for watts in $solved; do
    if ! awk -v a="$watts" -v b="$set_power" 'BEGIN { exit !(b > 0 && a / b > 0.995 && a / b < 1.005) }'; then
      echo "ir: the solver took $watts W for the $level, not the $set_power W set"
      return 1
    fi
  done
  echo "ir: the solver's total for the $level, $(tr '\n' ' ' <<< "$solved")W, is the power set"
}

echo "ir: tile $IR_TILE_DB, top $IR_TOP_DB"
if ! run_level tile "$IR_TILE_DB" "${IR_TILE_POWER_FILE:-}" 0; then
  verdict="FAIL (the tile's analysis did not finish)"
  exit 1
fi
tile_power=$(awk '{ print $1 }' "$work/tile_power.txt")
if ! run_level top "$IR_TOP_DB" "${IR_TOP_POWER_FILE:-}" "$tile_power"; then
  verdict="FAIL (the top's analysis did not finish)"
  exit 1
fi

if tclsh scripts/own/ir_judge.tcl "$work" "$scale"; then
  verdict="PASS"
else
  verdict="FAIL"
fi
echo "ir: maps at the workload's power (1x) in $work/tile_VDD_ir.png, tile_VSS_ir.png, top_VDD_ir.png, top_VSS_ir.png"
