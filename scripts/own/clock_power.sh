#!/usr/bin/env bash
# own-clock-power: sign-off's clock group power of one level, by part of the clock network
# usage: clock_power.sh SIGNOFF_RUN_DIR LEVEL OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
if [[ $# -ne 3 || ( $2 != tile && $2 != top ) ]]; then
  echo "usage: clock_power.sh SIGNOFF_RUN_DIR tile|top OUT_DIR"
  exit 2
fi
run=$1
level=$2
out=$3
table=$out/clock_power.txt
verdict="FAIL (did not finish)"
trap 'echo "clock-power: $verdict" | tee -a "$table"; [[ $verdict == PASS ]] && exit 0 || exit 1' EXIT
mkdir -p "$out"
: > "$table"

for input in report.json power/instances.tsv power/clocks.log power/ports.sdc activity/activity.tcl \
    layout/final.odb parasitics/SS.spef; do
  if [[ ! -r $run/$input ]]; then
    verdict="FAIL (missing $run/$input)"
    exit 1
  fi
done

# SS Liberty, as in the power run
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=("${FLOW_HOME:-}"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
    if [[ ${#found[@]} -ne 1 || ! -r ${found[0]} ]]; then
      verdict="FAIL (no single SS Liberty file for $group $vt under FLOW_HOME '${FLOW_HOME:-}')"
      exit 1
    fi
    libraries+=("${found[0]}")
  done
done
# The tiles at the top are read through the Liberty view that the power run itself read.
if [[ $level == top ]]; then
  macros=(${CLOCK_POWER_MACRO_LIBS:-$run/power/macro*.lib})
  if [[ ! -r ${macros[0]} ]]; then
    verdict="FAIL (no Liberty view of the tile in $run/power)"
    exit 1
  fi
  libraries+=("${macros[@]}")
fi

grep '^GROUP clock ' "$run/power/clocks.log" | cut -d' ' -f3- > "$out/clock_group.txt"
ports=$(awk '$1 == "CLOCK" { print $2 }' "$run/power/clocks.log" | tr '\n' ' ')
if [[ ! -s $out/clock_group.txt || -z $ports ]]; then
  verdict="FAIL (no clock group or clock port in $run/power/clocks.log)"
  exit 1
fi

{
  echo "read: $run/layout/final.odb, $run/parasitics/SS.spef, $run/power/ports.sdc"
  printf 'Liberty: %s\n' "${libraries[@]}"
  echo
} >> "$table"

start=$SECONDS
CLOCK_POWER_LIBS="${libraries[*]}" CLOCK_POWER_DB=$run/layout/final.odb CLOCK_POWER_SPEF=$run/parasitics/SS.spef \
  CLOCK_POWER_PORT_SDC=$run/power/ports.sdc CLOCK_POWER_INSTANCES=$out/clock_group.txt \
  CLOCK_POWER_PORTS="$ports" CLOCK_POWER_NETS=$out/clock_nets.tsv \
  timeout 1200 openroad -no_init -threads 1 -exit scripts/own/clock_power.tcl > "$out/clock_nets.log" 2>&1
status=$?
if [[ $status -ne 0 ]] || ! grep -q '^clock-nets:' "$out/clock_nets.log"; then
  grep -m 3 -E '^Error|ERROR' "$out/clock_nets.log" | tee -a "$table"
  verdict="FAIL (the clock nets could not be read from the database, status $status)"
  exit 1
fi
grep '^clock-nets:' "$out/clock_nets.log" >> "$table"
echo "clock-nets: $((SECONDS - start)) s" >> "$table"

# A bad input from tests/cases edits a copy of the power table.
instances=$run/power/instances.tsv
if [[ -n ${CLOCK_POWER_TABLE_EDIT:-} ]]; then
  sed -f "$CLOCK_POWER_TABLE_EDIT" "$instances" > "$out/instances.tsv" || exit 1
  instances=$out/instances.tsv
  echo "power table edited by $CLOCK_POWER_TABLE_EDIT" >> "$table"
fi

# SS corner supply, for the check of the capacitances against sign-off's switching power
python3 scripts/own/clock_power.py "$level" "$run" "$out/clock_nets.tsv" 0.63 "$instances" >> "$table"
status=$?
if [[ $status -ne 0 ]]; then
  reason=$(grep -m 1 '^FAIL: ' "$table" | cut -c7-)
  verdict="FAIL (${reason:-the attribution stopped with status $status})"
  exit 1
fi
verdict="PASS"
