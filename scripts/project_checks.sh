#!/usr/bin/env bash
# =============================================================================
# project_checks.sh : the project's own checks on the routed macro
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

results=${FLOW_RESULTS:-build/flow/results/asap7/lhotse_sbuf/base}
out=build/checks
mkdir -p "$out"
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" 2>&1 | tee "$out/$name.log"; then
    if grep -q '^FAIL' "$out/$name.log"; then
      failed=$((failed + 1))
      failures+=("$name")
    else
      passed=$((passed + 1))
    fi
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Scan and reset
check scan_shift_sim bash scripts/scan_shift_sim.sh "$results/6_final.v"
check scan_timing_check env ODB="$results/6_final.odb" timeout 1800 openroad -no_init -exit scripts/scan_timing_check.tcl
check four_state_sim bash scripts/four_state_sim.sh

# Cells, floorplan and clock
check vt_mix python3 scripts/check_vt_mix.py "$results/6_final.odb"
check floorplan python3 scripts/check_floorplan.py "$results/6_final.odb" --lef build/handoff/lhotse_sbuf.lef
check clock_tree env ODB="$results/6_final.odb" timeout 1800 openroad -no_init -exit scripts/clock_tree_report.tcl

# Two copies abutted in a column
check column_drc env COLUMN_DIR="$out/column" bash scripts/column_drc.sh "$results/6_final.gds"

# Liberty views against the routed macro
for corner in SS TT FF; do
  check "liberty_$corner" bash scripts/compare_liberty.sh "$corner" "build/handoff/lhotse_sbuf_$corner.lib"
done

# Hand-off SDC against the flow's, on the hand-off views
check handoff_sdc python3 scripts/check_handoff_sdc.py build/handoff

# Streaming at the other queue depths
check depths bash tests/run_depths.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "project checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
