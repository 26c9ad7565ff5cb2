#!/usr/bin/env bash
# Bench runs of a source copy in the four-state simulator, with the trace

set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: run_forced_open.sh sources COPY | run COPY PLUSARGS PREFIX" >&2
  exit 2
}

[ $# -ge 2 ] || usage
step=$1
copy=$(cd "$2" && pwd)
cd "$copy"

case "$step" in
  sources)
    # List the copy's sources with the trace module, once per copy
    [ $# -eq 2 ] || usage
    python3 "$repo/tools/poppy_sources.py" "$copy/sim" --bench --extra tb/feq_trace.sv
    echo "sources: $copy/sim/files.f"
    ;;
  run)
    # Run one bench run on one thread, so that it repeats exactly
    [ $# -eq 4 ] || usage
    plusargs=$3
    prefix=$4
    [ -f sim/files.f ] || { echo "run: no source list in $copy/sim" >&2; exit 2; }
    period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
    top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
    status=0
    # shellcheck disable=SC2086
    poppy sim -f sim/files.f --top "$top" --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps \
      $plusargs "+period_ns=$period" "+trace=$prefix.trace" > "$prefix.log" 2>&1 || status=$?
    echo "$status" > "$prefix.status"
    ;;
  *)
    usage
    ;;
esac
