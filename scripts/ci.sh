#!/usr/bin/env bash
# =============================================================================
# ci.sh : checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
VARIANT=ci
RESULTS=build/flow/results/asap7/lhotse_sbuf/$VARIANT
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

signoff_verdict() {
  local out=$1
  shift
  signoff run signoff/lhotse_sbuf.toml "$@" -j "$JOBS" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function: lock, design, bench, mutants and coverage
mkdir -p build
step "sign-off lock, design, bench, mutants, coverage" \
  signoff_verdict build/signoff_ci --only lock,design,bench,mutants,coverage

# Flow through global placement
step "flow through placement" \
  make --no-print-directory place FLOW_VARIANT=$VARIANT FLOW_CORES=$JOBS

# Constraints and taps on the placed database
step "sign-off early on the placed database" \
  signoff_verdict build/signoff_early --early "$RESULTS/3_place.odb"

# Floorplan and scan targets on the placed database
step "floorplan check" \
  make --no-print-directory floorplan-check FLOW_VARIANT=$VARIANT

# The floorplan check must reject its bad input, naming each planted fault
rejects_bad_floorplan() {
  local case_dir=tests/cases/floorplan_bad_macro
  local report
  report=$(python3 scripts/check_floorplan.py "$case_dir/lhotse_sbuf.def")
  [ $? -eq 1 ] || return 1
  while read -r item; do
    grep -Eq "^FAIL +$item( |$)" <<<"$report" || { echo "not reported: $item"; return 1; }
  done <"$case_dir/expected_failures.txt"
}
step "floorplan check rejects a bad floorplan" rejects_bad_floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
