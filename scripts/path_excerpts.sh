#!/usr/bin/env bash
# Worst setup path at SS and worst hold path at FF of each level and mode, cut
# from signoff's timing reports into runs/paths/ for the record.
# usage: scripts/path_excerpts.sh [SIGNOFF_OUT]   (default build/signoff)
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/signoff}
mkdir -p runs/paths
status=0
for level in abus_tile abus_top; do
  for mode in func shift; do
    for pair in setup:SS hold:FF; do
      kind=${pair%%:*}
      corner=${pair##*:}
      report=$out/$level/timing/$mode/$corner/$kind.rpt
      excerpt=runs/paths/$level-$mode-$kind-$corner.rpt
      if [ ! -s "$report" ]; then
        echo "path_excerpts: missing $report" >&2
        status=1
        continue
      fi
      # the report lists paths by group; the path with the least slack is kept
      {
        echo "# Worst $kind path of $level, mode $mode, corner $corner: the path with the least"
        echo "# slack in signoff's $level/timing/$mode/$corner/$kind.rpt, cut by scripts/path_excerpts.sh."
        awk '
          /^Startpoint:/ { path = "" }
          { path = path $0 "\n" }
          / slack \(/ { if (!found || $1 + 0 < best) { best = $1 + 0; worst = path; found = 1 } }
          END { printf "%s", worst }' "$report"
      } > "$excerpt"
      grep -q ' slack (' "$excerpt" || { echo "path_excerpts: no slack line in $report" >&2; status=1; }
    done
  done
done
exit $status
