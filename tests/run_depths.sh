#!/bin/bash
# =============================================================================
# run_depths.sh : workload and requeue runs at queue depths 1 to 3
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${DEPTHS_BUILD:-$root/build/depths}
defer=255

fail() {
  echo "run_depths: FAIL: $*" >&2
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f design.json ] || fail "design.json not found"

sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || fail "design.json not readable"
top_file=rtl/lhotse_sbuf.sv
[ -f "$top_file" ] || fail "$top_file not found"

for depth in 1 2 3; do
  dir=$build/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir"

  # The bench instantiates the top at its defaults and Verilator sets parameters
  # of the outermost module only, so a copy of the top with the depth changed
  # stands in for rtl/lhotse_sbuf.sv in this build.
  sed -E "s/(int[[:space:]]+STRIPE_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$top_file" > "$dir/lhotse_sbuf.sv"
  [ "$(grep -cE "int[[:space:]]+STRIPE_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$dir/lhotse_sbuf.sv")" = 1 ] \
    || fail "depth $depth not set in the copy of $top_file"
  files=""
  for file in $sources; do
    if [ "$file" = "$top_file" ]; then
      files="$files $dir/lhotse_sbuf.sv"
    else
      files="$files $file"
    fi
  done

  echo "run_depths: building depth $depth"
  verilator --binary --timing -Wno-fatal -j 4 --Mdir "$dir/obj" -o sim --top-module lhotse_sbuf_tb \
    $files > "$dir/build.log" 2>&1 \
    || fail "depth $depth does not build, see $dir/build.log"
  [ -x "$dir/obj/sim" ] || fail "depth $depth built no simulator"

  echo "run_depths: workload at depth $depth, deferral limit $defer"
  timeout 600 "$dir/obj/sim" +test=workload +depth=$depth +defer=$defer +period_ns=1.176 > "$dir/run.log" 2>&1 \
    || fail "depth $depth workload run failed, see $dir/run.log"
  # Verilator's own report follows the bench's last line
  verdict=$(sed -n -e '/^- .*Verilog \$finish/q' -e '/^- S i m u l a t i o n/q' -e p "$dir/run.log" | tail -n 1)
  [ "$verdict" = "BENCH PASS" ] || fail "depth $depth workload did not pass, see $dir/run.log"
  ! grep -q "BENCH FAIL" "$dir/run.log" || fail "depth $depth workload reported a failure, see $dir/run.log"
  stalls=$(awk '$1 == "FIGURE" && $2 == "stream_write_stall_cycles" { print $3 }' "$dir/run.log")
  [ -n "$stalls" ] || fail "depth $depth printed no stall figure"
  [ "$stalls" = 0 ] || fail "depth $depth stalled the write ports for $stalls cycles"
  grep -E '^FIGURE' "$dir/run.log" | sed "s/^/depth $depth: /"

  # commit bound of interface Section 4.3 on random rewrites from both ports
  for seed in 1 2 3; do
    log=$dir/requeue_$seed.log
    echo "run_depths: requeue at depth $depth, seed $seed"
    timeout 600 "$dir/obj/sim" +test=requeue +depth=$depth +seed=$seed +period_ns=1.176 > "$log" 2>&1 \
      || fail "depth $depth requeue run failed, see $log"
    verdict=$(sed -n -e '/^- .*Verilog \$finish/q' -e '/^- S i m u l a t i o n/q' -e p "$log" | tail -n 1)
    [ "$verdict" = "BENCH PASS" ] || fail "depth $depth requeue did not pass, see $log"
    ! grep -q "BENCH FAIL" "$log" || fail "depth $depth requeue reported a failure, see $log"
  done
done

echo "run_depths: PASS"
