#!/usr/bin/env bash
# Probe bench runs in the four-state simulator

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: run_probe_bench.sh [--patch PATCH] [--only RUN] [--must-fail] FOLDER"
patch=""
only=""
must_fail=0
while [ $# -gt 1 ]; do
  case "$1" in
    --patch) patch=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --must-fail) must_fail=1; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage"; exit 2; }
build=$(realpath -m "$1")
design=${FEQ_DESIGN:-design.json}
threads=${BENCH_THREADS:-3}

# Copy the sources, and apply the patch to the copy
rm -rf "$build" && mkdir -p "$build/runs"
cp -r rtl tb tests "$build/"
cp "$design" "$build/design.json"
if [ -n "$patch" ]; then
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$build" < "$root/$patch" > "$build/patch.log" 2>&1 || \
    { cat "$build/patch.log"; echo "probe bench: $patch does not apply"; exit 2; }
  echo "probe bench: $patch applied to a copy of the sources"
fi
cd "$build"

# List the sources with the probe top, the runs and the clk_dsp period of design.json
python3 "$root/tools/poppy_sources.py" "$build" --bench --extra tb/feq_gate_tb.sv
python3 - <<'EOF'
import json

design = json.load(open("design.json"))
open("runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open("period.txt", "w").write("%g\n" % design["clocks"][0]["period_ns"])
EOF
period=$(cat period.txt)
echo "probe bench: $design, clk_dsp period $period ns"

# Run each bench run under the probe top and judge its last line
passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [ "$name" != "test=$only" ]; then
    continue
  fi
  log="runs/${name//[=,]/_}.log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -f files.f --top feq_gate_tb --threads "$threads" --timescale 1ns/1ps $plusargs "+period_ns=$period" \
    > "$log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
    echo "probe bench: $name passed in ${seconds} s"
    passed=$((passed + 1))
  else
    echo "probe bench: $name FAILED in ${seconds} s, see $build/$log"
    grep -m 3 'probe:\|BENCH FAIL\|rror' "$log" || true
    failed=$((failed + 1))
  fi
done < runs.txt
echo "probe bench: $passed passed, $failed failed"

# Judge the outcome
if [ $((passed + failed)) -eq 0 ]; then
  echo "probe bench: no run named ${only:-in design.json}"
  exit 1
fi
if [ "$must_fail" -eq 1 ]; then
  if [ "$failed" -gt 0 ] && [ "$passed" -eq 0 ]; then
    echo "probe bench: every run failed on ${patch:-the sources}, as it must"
    exit 0
  fi
  echo "probe bench: a run passed on ${patch:-the sources}, which it must fail"
  exit 1
fi
[ "$failed" -eq 0 ]
