#!/bin/bash
# =============================================================================
# prove_commit_bound.sh : commit bound of interface Section 4.3, depths 1 to 3
# =============================================================================
# usage: prove_commit_bound.sh [RTL_FOLDER]
# Proves with sby (abc pdr) that every stripe, or a newer one of its cell, is
# written within the bound, for any inputs and any deferral limit. With
# BOUND_MODE=bmc it checks only the first BOUND_STEPS cycles after reset (abc
# bmc3), which finds short counterexamples in minutes. BOUND_LIMIT_MAX caps
# the deferral limit (default 255, every value). BOUND_LIMIT_CHANGES=0 keeps
# the limit of the reset edge; by default it may change on any edge before
# the watched stripe completes. BOUND_EXTRA adds edges to the bound, to
# measure how far a miss goes (0 for the check itself). RTL_FOLDER
# holds sbuf_write_port.sv and sbuf_scheduler.sv (default rtl/), with the
# ports of this revision (next_open, next_own, next_taken and the rest).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=$(realpath "${1:-rtl}")
build=${FORMAL_BUILD:-$root/build/formal_bound}
depths=${BOUND_DEPTHS:-1 2 3}
limit=${BOUND_TIMEOUT:-3600}
mode=${BOUND_MODE:-prove}
steps=${BOUND_STEPS:-26}
limit_max=${BOUND_LIMIT_MAX:-255}
limit_changes=${BOUND_LIMIT_CHANGES:-1}
extra=${BOUND_EXTRA:-0}

fail() {
  echo "prove_commit_bound: FAIL: $*" >&2
  exit 1
}

command -v sby >/dev/null || fail "sby not found"
command -v yosys >/dev/null || fail "yosys not found"
for file in sbuf_write_port.sv sbuf_scheduler.sv; do
  [ -f "$rtl/$file" ] || fail "$rtl/$file not found"
done

rm -rf "$build"
mkdir -p "$build"

for depth in $depths; do
  cat > "$build/depth$depth.sby" <<SBY
[options]
$([ "$mode" = bmc ] && printf 'mode bmc\ndepth %s' "$steps" || echo 'mode prove')

[engines]
$([ "$mode" = bmc ] && echo 'abc bmc3' || echo 'abc pdr')

[script]
read_slang --top commit_bound -G DEPTH=$depth -G LIMIT_MAX=$limit_max -G LIMIT_CHANGES=$limit_changes -G EXTRA=$extra sbuf_write_port.sv sbuf_scheduler.sv commit_bound.sv
prep -top commit_bound
memory_map
opt_clean
setundef -zero -init
async2sync

[files]
sbuf_write_port.sv $rtl/sbuf_write_port.sv
sbuf_scheduler.sv $rtl/sbuf_scheduler.sv
commit_bound.sv $root/tests/formal/commit_bound.sv
SBY
  echo "prove_commit_bound: depth $depth ($mode, deferral limit 0 to $limit_max, changes $limit_changes, extra edges $extra)"
  start=$(date +%s)
  (cd "$build" && timeout "$limit" sby -f "depth$depth.sby" > "depth$depth.log" 2>&1) || true
  status=$(cat "$build/depth$depth/status" 2>/dev/null || echo "no status")
  grep -E "summary|Status|Assert failed|counterexample" "$build/depth$depth.log" | tail -n 5 || true
  echo "prove_commit_bound: depth $depth: ${status%% *} in $(( $(date +%s) - start )) s"
  [ "${status%% *}" = PASS ] || fail "depth $depth: $status, see $build/depth$depth.log"
done

echo "prove_commit_bound: PASS"
