#!/usr/bin/env bash
# =============================================================================
# checks_handoff_sdc_delay.sh : hand-off SDC with one port delay moved
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

views=${1:-build/handoff}
bad=build/checks/handoff_sdc_bad
rm -rf "$bad"
mkdir -p "$bad"
for file in lhotse_sbuf.v lhotse_sbuf_SS.spef lhotse_sbuf_FF.spef; do
  ln -s "$(realpath "$views/$file")" "$bad/$file"
done
cp "$views"/lhotse_sbuf_*_*.sdc "$bad/"

# Write inputs' setup budget in func at SS, 1 ps less
sed -i 's/-max 470 \$write_inputs/-max 469 $write_inputs/' "$bad/lhotse_sbuf_func_SS.sdc"
grep -q -- '-max 469 \$write_inputs' "$bad/lhotse_sbuf_func_SS.sdc"

if python3 scripts/check_handoff_sdc.py "$bad" --log-dir "$bad/logs"; then
  echo "FAIL checks_handoff_sdc_delay: the check passed a changed delay"
  exit 1
fi
echo "PASS checks_handoff_sdc_delay: the check failed on the changed delay"
