#!/usr/bin/env bash
# =============================================================================
# scan_shift_sim.sh : shift a pattern through every scan chain
# =============================================================================

set -u -o pipefail

netlist=${1:-build/flow/results/asap7/lhotse_sbuf/base/6_final.v}
work=${CHECKS_DIR:-build/checks}/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
scripts=$(dirname "$0")

fail() {
  echo "FAIL scan_shift_sim: $*"
  exit 1
}

# Inputs
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f model/fakeram_256x128.sv ] || fail "model/fakeram_256x128.sv not found (run from the repository root)"
for tool in python3 iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not installed"
done
ls "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_*.v >/dev/null 2>&1 || fail "ASAP7 Verilog models not found under $kit"
rm -rf "$work"
mkdir -p "$work"

# Netlist from a database, without taps, fill and decap
if [[ "$netlist" == *.odb ]]; then
  command -v openroad >/dev/null || fail "openroad not installed"
  cat > "$work/write_netlist.tcl" <<TCL
read_db {$netlist}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if { [string match {TAPCELL*} [\$master getName]] || [string match {FILLER*} [\$master getName]] ||
         [string match {DECAP*} [\$master getName]] } {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$work/netlist.v}
TCL
  timeout 900 openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
    tail -5 "$work/write_netlist.log"
    fail "netlist could not be written from $netlist"
  }
  netlist=$work/netlist.v
fi

# Cell models
# The kit's combinational models are used as they are. Each file repeats the
# same UDPs, so only their first copy is kept. Icarus rejects the kit's
# sequential models (ifnone on edge paths), so scan_seq_cells.v stands in for
# them. The LVT and SLVT cells differ from RVT only in name.
awk '/^primitive/ { keep = !seen[$2]++; inside = 1 }
     inside && keep { print }
     /^endprimitive/ { inside = 0 }' "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v > "$work/primitives.v"
awk '/^primitive/ { inside = 1 }
     !inside { print }
     /^endprimitive/ { inside = 0 }' "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit"/empty.v > "$work/cells_R.v"
cp "$scripts/scan_seq_cells.v" "$work/sequential_R.v"
for flavor in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$work/cells_R.v" > "$work/cells_$flavor.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$work/sequential_R.v" > "$work/sequential_$flavor.v"
done

# Chains and testbench
python3 "$scripts/scan_chains.py" "$netlist" --report "$work/chains.txt" --testbench "$work/scan_shift_tb.v" \
  > "$work/trace.log" 2>&1
trace=$?
head -20 "$work/trace.log"
[ $trace -le 1 ] || fail "netlist could not be traced"

# Simulation
timeout 600 iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.v" "$work"/primitives.v "$work"/cells_{R,L,SL}.v "$work"/sequential_{R,L,SL}.v \
  model/fakeram_256x128.sv "$netlist" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  fail "compilation failed or timed out"
}
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || { tail -20 "$work/sim.log"; fail "simulation stopped with status $status"; }
grep -v '^CHAIN\|^VCD\|warning: ce_in' "$work/sim.log" | head -20

# Verdict
chains=$(grep -c '^CHAIN' "$work/sim.log")
passed=$(awk '/^CHAIN/ && $4 > 0 && $6 == 96 && $8 == 0 { n++ } END { print n + 0 }' "$work/sim.log")
mismatches=$(awk '/^CHAIN/ { n += $8 } END { print n + 0 }' "$work/sim.log")
echo "FIGURE scan_chains_passed $passed"
echo "FIGURE scan_shift_mismatches $mismatches"
[ "$chains" -eq 16 ] || fail "$chains chain results in $work/sim.log, expected 16"
[ $trace -eq 0 ] || fail "chain trace found faults (see $work/chains.txt)"
[ "$passed" -eq 16 ] || fail "$passed of 16 chains shifted correctly"
echo "PASS scan_shift_sim: 16 chains shift through $(awk 'NR > 1 && !/^error/ { n += $2 } END { print n }' "$work/chains.txt") scan flip-flops"
