#!/bin/bash
# One round after the closing rounds: its edit (the script given, flow/eco_nets.tcl or flow/clock_trim.tcl), then the
# closing round's route in up to ECO_FIX_ROUTE_ATTEMPTS sessions (flow/eco_fix_route.tcl, which exits with status 3
# when pins lack access), and report (flow/eco_fix_report.tcl)
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit)
script=$1
stage=$ECO_FIX_STAGE
reports=$BUILD/reports
rm -f "$reports/$stage.access_pins.txt" "$reports/$stage.drc.rpt" "$BUILD/$stage.odb"
"${openroad[@]}" "$script"

# Nothing open: the round keeps its input block, its extraction and its route report
if [ -f "$reports/$stage.kept" ]; then
  cp "$BUILD/$ECO_FIX_INPUT.odb" "$BUILD/$stage.odb"
  if [ ! -f "$reports/$ECO_FIX_INPUT.drc.rpt" ]; then
    echo "eco_fix: the route report $reports/$ECO_FIX_INPUT.drc.rpt of the kept block is missing"
    exit 1
  fi
  cp "$reports/$ECO_FIX_INPUT.drc.rpt" "$reports/$stage.drc.rpt"
  for corner in slow fast typical; do
    cp "$BUILD/$ECO_FIX_INPUT.$corner.spef" "$BUILD/$stage.$corner.spef"
  done
  { cat "$reports/$stage.kept"; cat "$reports/$stage.before.txt"; } > "$reports/$stage.summary.txt"
  echo "eco_fix: $stage.odb is $ECO_FIX_INPUT.odb"
  exit 0
fi

attempt=1
while :; do
  echo "eco_fix: route attempt $attempt"
  status=0
  "${openroad[@]}" flow/eco_fix_route.tcl || status=$?
  if [ "$status" -eq 0 ]; then break; fi
  if [ "$status" -ne 3 ]; then echo "eco_fix: route attempt $attempt failed with status $status"; exit 1; fi
  if [ "$attempt" -ge "$ECO_FIX_ROUTE_ATTEMPTS" ]; then
    echo "eco_fix: pins without access after $attempt attempts, see $reports/$stage.access_pins.txt"
    exit 1
  fi
  attempt=$((attempt + 1))
  echo "eco_fix: attempt $attempt routes the nets of the listed pins and the nets within 2 um of them again"
done
"${openroad[@]}" flow/eco_fix_report.tcl
