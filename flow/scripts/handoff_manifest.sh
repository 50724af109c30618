#!/bin/bash
# ============================================================
# handoff_manifest.sh
# Manifest and report headers of the hand-off views
# ============================================================

set -euo pipefail
handoff=$1
database=$2
checks=$3
run=$4

commit=$(git rev-parse HEAD)
state=$(git status --porcelain --untracked-files=no | wc -l)
source_line="$run, database $(realpath "$database"), views written by the checkout at $commit"
if [ "$state" -ne 0 ]; then
  source_line="$source_line with $state files changed"
fi

# ------------------------------------------------------------
# Checks of the database
# ------------------------------------------------------------

# A report without its verdict line was not made on this database.
for report in stage_balance lane_fanout; do
  grep -q -E "^(PASS|FAIL) $report " "$checks/$report.txt"
  test "$checks/$report.txt" -nt "$database"
  { echo "# $report of $source_line"; cat "$checks/$report.txt"; } > "$handoff/rivoli_qrm_$report.txt"
done

# ------------------------------------------------------------
# Manifest
# ------------------------------------------------------------

# The shift model is dropped where it equals the functional one.
for corner in SS FF; do
  if cmp -s <(sed 1d "$handoff/rivoli_qrm_func_$corner.lib") <(sed 1d "$handoff/rivoli_qrm_shift_$corner.lib"); then
    rm "$handoff/rivoli_qrm_shift_$corner.lib"
  fi
done

describe() {
  case $1 in
    rivoli_qrm.gds)           echo "layout with fill, as sign-off reads it (6_final.gds)" ;;
    rivoli_qrm.lef)           echo "abstract: outline, pins, obstructions on M1 to M7 and the M8 straps, supplies on M9" ;;
    rivoli_qrm.v)             echo "routed netlist without physical cells (6_final.v)" ;;
    rivoli_qrm_SS.spef)       echo "parasitics for SS, OpenRCX with rcx_patterns.rules" ;;
    rivoli_qrm_FF.spef)       echo "parasitics for FF, same extraction (the rules hold one RC model)" ;;
    rivoli_qrm_*_*.lib)       echo "timing model, mode and corner as named, with the SPEF of its corner" ;;
    rivoli_qrm_*.sdc)         echo "constraints as signed off" ;;
    rivoli_qrm_stage_balance.txt|rivoli_qrm_lane_fanout.txt) echo "report of make checks-sta" ;;
    rivoli_qrm_clocks_*.txt)  echo "insertion delays and crossing window, flow constraints" ;;
  esac
}

{
  echo "Rivoli-QRM hand-off views"
  echo "Source: $source_line"
  echo "Database sha1: $(sha1sum "$database" | cut -d' ' -f1)"
  echo "Written: $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  printf "%-32s %-42s %s\n" View sha1 Content
  for file in $(cd "$handoff" && ls rivoli_qrm*); do
    printf "%-32s %-42s %s\n" "$file" "$(sha1sum "$handoff/$file" | cut -d' ' -f1)" "$(describe "$file")"
  done
} > "$handoff/MANIFEST.txt"
