#!/bin/bash
# Closing round with the clock step of scripts/study_clock_step.tcl (study)
# Runs flow/eco_fix.sh's three sessions on a copy of flow/eco_fix.tcl into which two lines are put: the clock step
# counts as an open item, so that the round does not keep its input, and it is sourced right after the round's
# snapshot of cells and nets, so that the round legalizes and reroutes what it changed. Needs the flow's settings,
# ECO_FIX_INPUT, ECO_FIX_STAGE, ECO_FIX_CLOCK_LATE_NS and ECO_FIX_CLOCK_SKEW_NS. Fails if either line finds no place.
# STUDY_DRY_RUN=1 writes the patched copies and stops.
set -euo pipefail
: "${BUILD:?}" "${ECO_FIX_INPUT:?}" "${ECO_FIX_STAGE:?}" "${ECO_FIX_CLOCK_LATE_NS:?}" "${ECO_FIX_CLOCK_SKEW_NS:?}"
source_script=${STUDY_ECO_FIX_TCL:-flow/eco_fix.tcl}
patched=$BUILD/$ECO_FIX_STAGE.study_eco_fix.tcl
awk '
  { print }
  /^set items \[open_items\]$/ { print "dict set items clock_step 1"; items++ }
  /^lassign \[snapshot\] cells_before nets_before$/ { print "source scripts/study_clock_step.tcl"; step++ }
  END {
    if (items != 1 || step != 1) {
      print "study_clock_round: anchors found " items + 0 " and " step + 0 > "/dev/stderr"
      exit 1
    }
  }
' "$source_script" > "$patched"
sed "s|flow/eco_fix.tcl|$patched|" flow/eco_fix.sh > "$BUILD/$ECO_FIX_STAGE.study_eco_fix.sh"
if ! grep -q "$patched" "$BUILD/$ECO_FIX_STAGE.study_eco_fix.sh"; then
  echo "study_clock_round: flow/eco_fix.sh does not run flow/eco_fix.tcl" >&2
  exit 1
fi
[ -n "${STUDY_DRY_RUN:-}" ] && exit 0
exec bash "$BUILD/$ECO_FIX_STAGE.study_eco_fix.sh"
