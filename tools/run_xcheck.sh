#!/usr/bin/env bash
# Four-state power-on check in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/xcheck
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build/cells"

# Copy the kit's RVT cell models under the _L names that the clock head uses
for model in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101; do
  if [ ! -f "$kit/$model.v" ]; then
    echo "xcheck: cell model $kit/$model.v not found" >&2
    exit 1
  fi
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/$model.v" > "$build/cells/${model}_L.v"
done

# List the sources
python3 - "$build" <<'PY'
import json
import sys

build = sys.argv[1]
design = json.load(open("design.json"))
lines = ["-nospecify"]
lines += ["%s/cells/%s_L.v" % (build, name) for name in (
    "asap7sc7p5t_AO_RVT_TT_201020",
    "asap7sc7p5t_INVBUF_RVT_TT_201020",
    "asap7sc7p5t_SEQ_RVT_TT_220101")]
lines += ["rtl/macros/%s.sv" % name for name in design["macros"]]
lines += design["files"]
lines += ["tests/xcheck/feq_xcheck_tb.sv"]
open(build + "/files.f", "w").write("\n".join(lines) + "\n")
PY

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
