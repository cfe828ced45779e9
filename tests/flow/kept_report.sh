#!/bin/bash
# Route report of a closing round that keeps its input block
# Runs flow/eco_fix.sh and flow/eco_round.sh with a stand-in for the edit session that finds nothing open, in a
# scratch build folder with a stand-in input block, and checks that each round
# - fails, and leaves no route report of its own, when the input's route report is missing,
# - removes a route report of its own left by an earlier run before it starts,
# - copies the input's route report when it is there.
set -uo pipefail
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
fail() { echo "kept_report: FAIL: $*"; failures=$((failures + 1)); }

mkdir -p "$scratch/bin" "$scratch/build/reports"
cat > "$scratch/bin/openroad" <<'STUB'
#!/bin/bash
echo "no slow nets" > "$BUILD/reports/$ECO_FIX_STAGE.kept"
echo "setup_slow 0.100" > "$BUILD/reports/$ECO_FIX_STAGE.before.txt"
STUB
chmod +x "$scratch/bin/openroad"
for file in 10_in.odb 10_in.slow.spef 10_in.fast.spef 10_in.typical.spef; do
  echo "$file" > "$scratch/build/$file"
done

reports=$scratch/build/reports
round() {
  PATH=$scratch/bin:$PATH BUILD=$scratch/build ECO_FIX_INPUT=10_in ECO_FIX_STAGE=10_out ECO_FIX_ROUTE_ATTEMPTS=1 \
    bash "$@" > "$scratch/out.txt" 2>&1
}
for script in flow/eco_fix.sh "flow/eco_round.sh flow/eco_nets.tcl"; do
  rm -f "$reports/10_in.drc.rpt"
  echo "stale report of an earlier run" > "$reports/10_out.drc.rpt"
  if round $script; then
    fail "$script passed with the input's route report missing"
  else
    grep -q "route report .*10_in.drc.rpt of the kept block is missing" "$scratch/out.txt" \
      || fail "$script failed without naming the missing report: $(tail -n 1 "$scratch/out.txt")"
  fi
  [ -f "$reports/10_out.drc.rpt" ] && fail "$script left the stale route report 10_out.drc.rpt in place"

  printf '  violation type: Short\n    srcs: net:n_1 net:n_2\n' > "$reports/10_in.drc.rpt"
  if ! round $script; then
    fail "$script failed with the input's route report present: $(tail -n 1 "$scratch/out.txt")"
  elif ! cmp -s "$reports/10_in.drc.rpt" "$reports/10_out.drc.rpt"; then
    fail "$script did not copy the input's route report"
  fi
  cmp -s "$scratch/build/10_in.odb" "$scratch/build/10_out.odb" || fail "$script did not keep the input block"
done

if [ "$failures" -gt 0 ]; then
  echo "kept_report: $failures failures"
  exit 1
fi
echo "kept_report: PASS, 2 round scripts, 3 properties each"
