#!/usr/bin/env bash
# Pin-to-pin latency run in the simulator

set -euo pipefail
cd "$(dirname "$0")/.."

taps=${1:?usage: run_latency.sh TAPS LOG}
log=${2:?usage: run_latency.sh TAPS LOG}
build=$(dirname "$log")/latency
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build/cells"

# Copy the kit's RVT cell models under the _L names that the clock head uses
for model in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101; do
  if [ ! -f "$kit/$model.v" ]; then
    echo "latency: cell model $kit/$model.v not found" >&2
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
lines += ["tests/latency/feq_latency_tb.sv"]
open(build + "/files.f", "w").write("\n".join(lines) + "\n")
PY

# Run at the chosen tap count
echo "latency: simulation at TAPS=$taps, log in $log"
poppy sim -f "$build/files.f" --top feq_latency_tb -G "TAPS=$taps" --seed 1 --threads 1 \
  --timescale 1ns/1ps > "$log" 2>&1
