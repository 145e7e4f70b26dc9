#!/usr/bin/env bash
# =============================================================================
# compare_liberty.sh : Liberty view against the routed macro
# =============================================================================

set -u -o pipefail

corner=${1:-SS}
database=${ODB:-build/flow/results/asap7/lhotse_sbuf/base/6_final.odb}
view=${2:-$(dirname "$database")/lhotse_sbuf_$corner.lib}
work=${CHECKS_DIR:-build/checks}/liberty/$corner
limit_ps=5.0
scripts=$(dirname "$0")

fail() {
  echo "FAIL compare_liberty: $*"
  exit 1
}

# Inputs
for tool in openroad sta awk; do
  command -v $tool >/dev/null || fail "$tool not installed"
done
[ -f "$database" ] || fail "database $database not found"
[ -f "$view" ] || fail "view $view not found"
rm -rf "$work"
mkdir -p "$work"

# Port timing of the macro, then of the view
# Each runs in a session of its own, with the same corner and conditions.
export CORNER=$corner ODB=$database VIEW=$view LIBERTY_WORK=$work
ROLE=macro timeout 3600 openroad -no_init -exit "$scripts/compare_liberty.tcl" > "$work/macro.log" 2>&1
status=$?
grep '^note:\|^FAIL' "$work/macro.log"
[ $status -eq 124 ] && fail "macro session timed out"
[ $status -eq 0 ] && [ -s "$work/macro.txt" ] || fail "macro session failed (see $work/macro.log)"
ROLE=view timeout 900 sta -no_init -exit "$scripts/compare_liberty.tcl" > "$work/view.log" 2>&1
status=$?
grep '^note:\|^FAIL' "$work/view.log"
[ $status -eq 124 ] && fail "view session timed out"
[ $status -eq 0 ] && [ -s "$work/view.txt" ] || fail "view session failed (see $work/view.log)"

# Comparison
awk -v limit=$limit_ps -v corner=$corner '
  FNR == NR { macro[$1 " " $2] = $3; next }
  { view[$1 " " $2] = $3 }
  END {
    for (key in macro) {
      split(key, part, " ")
      if (!(key in view)) {
        missing++
        if (missing <= 10) print "note: view has no " part[2] " arc at " part[1]
        continue
      }
      difference = view[key] - macro[key]
      size = difference < 0 ? -difference : difference
      arcs[part[2]]++
      if (size > worst[part[2]]) { worst[part[2]] = size; where[part[2]] = part[1] }
      if (size > limit) {
        misses++
        if (misses <= 10) printf "note: %s %s macro %.1f ps, view %.1f ps\n", part[1], part[2], macro[key], view[key]
      }
    }
    for (key in view) if (!(key in macro)) {
      extra++
      if (extra <= 10) print "note: view has an arc that the macro lacks: " key
    }
    for (kind in where) printf "note: worst %s difference at %s\n", kind, where[kind]
    printf "FIGURE liberty_%s_arcs %d\n", corner, arcs["setup"] + arcs["hold"] + arcs["clock_to_out"]
    printf "FIGURE liberty_%s_setup_diff_ps %.1f\n", corner, worst["setup"]
    printf "FIGURE liberty_%s_hold_diff_ps %.1f\n", corner, worst["hold"]
    printf "FIGURE liberty_%s_clock_to_out_diff_ps %.1f\n", corner, worst["clock_to_out"]
    printf "RESULT %d %d %d %d\n", misses, missing, extra, (arcs["setup"] * arcs["hold"] * arcs["clock_to_out"] > 0)
  }' "$work/macro.txt" "$work/view.txt" > "$work/compare.txt" || fail "comparison did not run"
grep -v '^RESULT' "$work/compare.txt"
read -r _ misses missing extra complete < <(grep '^RESULT' "$work/compare.txt")
[ -n "${complete:-}" ] || fail "comparison printed no result"
[ "$complete" -eq 1 ] || fail "setup, hold or clock-to-out arcs missing from the measurement"
[ "$missing" -eq 0 ] && [ "$extra" -eq 0 ] || fail "$missing arcs missing from the view, $extra extra"
[ "$misses" -eq 0 ] || fail "$misses arcs differ by more than $limit_ps ps at $corner"
echo "PASS compare_liberty: every port's setup, hold and clock-to-out within $limit_ps ps at $corner ($view)"
