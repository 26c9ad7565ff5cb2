#!/usr/bin/env bash
# Testbench runs in the four-state simulator

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: run_bench_four_state.sh [--patch PATCH] [--must-fail] [--out FOLDER] [RUN]"
build=${BENCH_OUT:-build/bench/poppy}
design=${FEQ_DESIGN:-design.json}
threads=${BENCH_THREADS:-3}
patch=""
must_fail=0
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch=$2; shift 2 ;;
    --must-fail) must_fail=1; shift ;;
    --out) build=$2; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) [ -z "$only" ] || { echo "$usage"; exit 2; }; only=$1; shift ;;
  esac
done
build=$(realpath -m "$build")
mkdir -p "$build"

# Copy the sources for a patched run, and apply the patch to the copy
if [ -n "$patch" ]; then
  rm -rf "$build/sources" && mkdir -p "$build/sources"
  cp -r rtl tb tests "$build/sources/"
  cp "$design" "$build/sources/design.json"
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$build/sources" < "$root/$patch" \
    > "$build/patch.log" 2>&1 || { cat "$build/patch.log"; echo "bench: $patch does not apply"; exit 2; }
  echo "bench: $patch applied to a copy of the sources"
  design=design.json
  cd "$build/sources"
fi

# List the sources, the runs and the clk_dsp period of the design file
python3 "$root/tools/poppy_sources.py" "$build" --bench --design "$design"
python3 - "$build" "$design" <<'PY'
import json
import sys

build = sys.argv[1]
design = json.load(open(sys.argv[2]))
open(build + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(build + "/period.txt", "w").write("%g\n" % design["clocks"][0]["period_ns"])
open(build + "/top.txt", "w").write(design["bench"]["top"] + "\n")
PY
period=$(cat "$build/period.txt")
top=$(cat "$build/top.txt")
echo "bench: $design, clk_dsp period $period ns"

# Run each bench run and judge its last line
passed=0
failed=0
broken=0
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
  poppy sim -f "$build/files.f" --top "$top" --threads "$threads" --timescale 1ns/1ps $plusargs "+period_ns=$period" \
    2>&1 | tee "$log" | grep --line-buffered '^\[' || true
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
    echo "bench: $name passed in ${seconds} s"
    passed=$((passed + 1))
  else
    echo "bench: $name FAILED in ${seconds} s, see $log"
    grep -i 'BENCH FAIL\|error' "$log" | head -n 5 || true
    failed=$((failed + 1))
    grep -q 'BENCH FAIL' "$log" || broken=$((broken + 1))
  fi
done < "$build/runs.txt"
echo "$passed passed, $failed failed"

# Judge the outcome
if [ $((passed + failed)) -eq 0 ]; then
  echo "bench: no run named ${only:-in $design}"
  exit 1
fi
if [ "$must_fail" -eq 1 ]; then
  if [ "$broken" -gt 0 ]; then
    echo "bench: $broken failed runs printed no BENCH FAIL line, so they did not run to a check"
    exit 1
  fi
  if [ "$failed" -gt 0 ] && [ "$passed" -eq 0 ]; then
    echo "bench: every run failed on ${patch:-the sources}, as it must"
    exit 0
  fi
  echo "bench: a run passed on ${patch:-the sources}, which it must fail"
  exit 1
fi
[ "$failed" -eq 0 ]
