#!/usr/bin/env bash
# Pin-to-pin latency run in the simulator

set -euo pipefail
cd "$(dirname "$0")/.."

taps=${1:?usage: run_latency.sh TAPS LOG}
log=${2:?usage: run_latency.sh TAPS LOG}
build=$(dirname "$log")/latency
mkdir -p "$build"

# List the sources
python3 tools/poppy_sources.py "$build" --extra tests/latency/feq_latency_tb.sv

# Run at the chosen tap count
echo "latency: simulation at TAPS=$taps, log in $log"
poppy sim -f "$build/files.f" --top feq_latency_tb -G "TAPS=$taps" --seed 1 --threads 1 \
  --timescale 1ns/1ps > "$log" 2>&1
