#!/bin/bash
# Stage runner
set -uo pipefail
name=$1
shift
mkdir -p "$BUILD/logs" "$BUILD/reports"
# Draw pictures without a display
export QT_QPA_PLATFORM=${QT_QPA_PLATFORM:-offscreen}
log=$BUILD/logs/$name.log
start=$(date +%s)
echo "flow: $name started"

# Run the stage, show its own progress lines, keep the whole log
"$@" > "$log" 2>&1 &
runner=$!
tail -n +1 -f --pid=$runner "$log" | grep --line-buffered -E '^[a-z_0-9]+: |^\[ERROR|^Error|^ERROR' || true
wait $runner
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 20 "$log"
  echo "flow: $name FAILED after $seconds s, see $log"
  exit 1
fi
echo "$name $seconds" > "$BUILD/logs/$name.time"
echo "flow: $name done in $seconds s"
