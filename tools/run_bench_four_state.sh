#!/usr/bin/env bash
# Testbench runs in the four-state simulator

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench/poppy
threads=${BENCH_THREADS:-3}
only=${1:-}
mkdir -p "$build"

# List the sources, the runs and the clk_dsp period of design.json
python3 tools/poppy_sources.py "$build" --bench
python3 - "$build" <<'EOF'
import json
import sys

build = sys.argv[1]
design = json.load(open("design.json"))
open(build + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(build + "/period.txt", "w").write("%g\n" % design["clocks"][0]["period_ns"])
EOF
period=$(cat "$build/period.txt")

# Run each bench run and judge its last line
passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [ "$name" != "test=$only" ]; then
    continue
  fi
  log="$build/${name//[=,]/_}.log"
  echo "bench: $name started"
  start=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top "$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')" \
    --threads "$threads" --timescale 1ns/1ps $plusargs "+period_ns=$period" 2>&1 | tee "$log" | grep --line-buffered '^\[' || true
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
    echo "bench: $name passed in ${seconds} s"
    passed=$((passed + 1))
  else
    echo "bench: $name FAILED in ${seconds} s, see $log"
    grep -i 'BENCH FAIL\|error' "$log" | head -n 5 || true
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
