#!/usr/bin/env bash
# =============================================================================
# four_state_sim.sh : unknown data must not reach control outputs
# =============================================================================

set -u -o pipefail

edit=${1:-}
work=${CHECKS_DIR:-build/checks}/four_state
testbench=tests/four_state_tb.v

fail() {
  echo "FAIL four_state_sim: $*"
  exit 1
}

# Inputs
[ -f design.json ] || fail "design.json not found (run from the repository root)"
[ -f $testbench ] || fail "$testbench not found"
[ -z "$edit" ] || [ -f "$edit" ] || fail "$edit not found"
for tool in python3 yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not installed"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || \
  fail "design.json has no file list"
for file in $files model/fakeram_256x128.sv; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work"

# Plain Verilog from yosys
# Icarus cannot elaborate the RTL's variable array selects, so yosys writes it
# out first. The if and case statements become multiplexers, which pass an
# unknown select on as unknown where a simulator of the RTL would take a branch.
{
  echo "read_slang --top lhotse_sbuf $files model/fakeram_256x128.sv"
  echo "hierarchy -top lhotse_sbuf"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
  [ -z "$edit" ] || cat "$edit"
  echo "write_verilog -noattr $work/lhotse_sbuf_plain.v"
} > "$work/convert.ys"
timeout 900 yosys -q -l "$work/convert.log" -s "$work/convert.ys" > /dev/null 2>&1 || {
  tail -20 "$work/convert.log"
  fail "yosys could not convert the RTL"
}

# Simulation
timeout 600 iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb $testbench "$work/lhotse_sbuf_plain.v" \
  > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  fail "testbench and converted RTL did not compile"
}
timeout 900 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep '^cycle' "$work/sim.log" | head -5

# Verdict
checked=$(awk '/^FIGURE four_state_checked_cycles/ { print $3 }' "$work/sim.log")
unknown=$(awk '/^FIGURE four_state_unknown_cycles/ { print $3 }' "$work/sim.log")
responses=$(awk '/^FIGURE four_state_responses/ { print $3 }' "$work/sim.log")
[ -n "$checked" ] && [ -n "$unknown" ] && [ -n "$responses" ] || fail "simulation printed no result"
grep '^FIGURE' "$work/sim.log"
[ "$checked" -gt 0 ] || fail "no cycle checked"
[ "$unknown" -eq 0 ] || fail "control outputs unknown in $unknown of $checked cycles"
[ "$responses" -gt 0 ] || fail "no read response, so the traffic did not run"
echo "PASS four_state_sim: control outputs known in all $checked cycles after reset"
