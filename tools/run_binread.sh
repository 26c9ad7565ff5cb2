#!/usr/bin/env bash
# Bin read run in the simulator

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: run_binread.sh [--sources FOLDER] TAPS PERIOD_PS LOG"
sources=$root
if [ "${1:-}" = "--sources" ]; then
  sources=$(realpath "${2:?$usage}")
  shift 2
fi
taps=${1:?$usage}
period=${2:?$usage}
log=$(realpath -m "${3:?$usage}")
build=$(dirname "$log")/$(basename "$log" .log)
mkdir -p "$build"

# List the sources of the chosen copy
cd "$sources"
python3 "$root/tools/poppy_sources.py" "$build" --extra tests/binread/feq_binread_tb.sv

# Run at the chosen tap count and clk_dsp period
echo "binread: simulation at TAPS=$taps, clk_dsp $period ps, log in $log"
start=$(date +%s)
status=0
poppy sim -f "$build/files.f" --top feq_binread_tb -G "TAPS=$taps" -G "DSP_PERIOD_PS=$period" --seed 1 \
  --threads 1 --timescale 1ns/1ps > "$log" 2>&1 || status=$?
echo "binread: TAPS=$taps, $period ps ended with status $status in $(( $(date +%s) - start )) s, $(tail -n 1 "$log")"
exit $status
