#!/usr/bin/env bash
# Four-state power-on check in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/xcheck
mkdir -p "$build"

# List the sources
python3 tools/poppy_sources.py "$build" --extra tests/xcheck/feq_xcheck_tb.sv

# Run from unknown state with the resets held from time 0
echo "xcheck: power-on run"
if ! poppy sim -f "$build/files.f" --top feq_xcheck_tb --seed 1 \
    > "$build/power_on.log" 2>&1; then
  tail -20 "$build/power_on.log"
  echo "xcheck: power-on run failed"
  exit 1
fi
grep "^XCHECK" "$build/power_on.log"
grep -q "^XCHECK PASS" "$build/power_on.log"

# The same run without a reset must fail
echo "xcheck: run without reset, which must fail"
if poppy sim -f "$build/files.f" --top feq_xcheck_tb --seed 1 +skip_reset=1 \
    > "$build/no_reset.log" 2>&1; then
  echo "xcheck: the check passed a design that was never reset"
  exit 1
fi
grep "^XCHECK" "$build/no_reset.log" | head -3
echo "xcheck: 2 passed, 0 failed"
