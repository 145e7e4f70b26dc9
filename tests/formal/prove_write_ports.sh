#!/bin/bash
# =============================================================================
# prove_write_ports.sh : write port pair equal to an earlier revision
# =============================================================================
# usage: prove_write_ports.sh [REVISION [WRITE_PORT_FILE]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
revision=${1:-0655f30}
dut=$(realpath "${2:-rtl/sbuf_write_port.sv}")
build=${FORMAL_BUILD:-$root/build/formal}

fail() {
  echo "prove_write_ports: FAIL: $*" >&2
  exit 1
}

command -v sby >/dev/null || fail "sby not found"
command -v yosys >/dev/null || fail "yosys not found"
[ -f "$dut" ] || fail "$dut not found"

rm -rf "$build"
mkdir -p "$build"

# reference module under its own name
git show "$revision:rtl/sbuf_write_port.sv" > "$build/reference.sv" \
  || fail "no write port at revision $revision"
sed -i -E 's/^module sbuf_write_port\b/module sbuf_write_port_ref/' "$build/reference.sv"
[ "$(grep -c '^module sbuf_write_port_ref\b' "$build/reference.sv")" = 1 ] \
  || fail "reference module not renamed"

# Every register starts at 0 in both pairs. The induction step starts from
# any state with equal registers and no cell in two valid entries, which
# covers every state after a reset.
for depth in 1 2 3; do
  cat > "$build/depth$depth.sby" <<EOF
[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --top write_port_pair -G DEPTH=$depth reference.sv sbuf_write_port.sv write_port_pair.sv
prep -top write_port_pair
memory_map
opt_clean
setundef -zero -init
async2sync

[files]
reference.sv
sbuf_write_port.sv $dut
write_port_pair.sv $root/tests/formal/write_port_pair.sv
EOF
  echo "prove_write_ports: depth $depth"
  (cd "$build" && timeout 1800 sby -f "depth$depth.sby" > "depth$depth.log" 2>&1) || true
  status=$(cat "$build/depth$depth/status" 2>/dev/null || echo "no status")
  grep -E "summary|Status|Assert failed" "$build/depth$depth.log" | tail -n 5 || true
  [ "${status%% *}" = PASS ] || fail "depth $depth: $status, see $build/depth$depth.log"
done

echo "prove_write_ports: PASS"
