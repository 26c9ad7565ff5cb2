#!/usr/bin/env bash
# Workload activity run in the four-state simulator

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: run_activity.sh [--judge LOG] [--patch PATCH] FOLDER"
judge_only=""
patch=""
while [ $# -gt 1 ]; do
  case "$1" in
    --judge) judge_only=$(realpath -m "$2"); shift 2 ;;
    --patch) patch=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage"; exit 2; }
build=$(realpath -m "$1")
design=${FEQ_DESIGN:-design_fast.json}
threads=3
mkdir -p "$build"
log=$build/workload.log

# Run a patched copy of the sources in place of the checkout
if [ -n "$patch" ]; then
  rm -rf "$build/source" && mkdir -p "$build/source"
  cp -r rtl tb tests "$build/source/"
  cp "$design" "$build/source/"
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$build/source" < "$root/$patch" \
    > "$build/patch.log" 2>&1 || { cat "$build/patch.log"; echo "activity: $patch does not apply"; exit 2; }
  echo "activity: $patch applied to a copy of the sources in $build/source"
  design=$(basename "$design")
  cd "$build/source"
fi

if [ -z "$judge_only" ]; then
  # List the sources with the activity top and read the clk_dsp period of the design file
  python3 "$root/tools/poppy_sources.py" "$build" --bench --design "$design" --extra tests/power/feq_activity_tb.sv
  period=$(python3 -c 'import json, sys; print("%g" % json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
  echo "activity: $design, clk_dsp period $period ns, run test=workload on $threads threads, log in $log"

  # Run the workload from time 0 to its end
  start=$(date +%s%N)
  set +e
  poppy sim -f "$build/files.f" --top feq_activity_tb --threads "$threads" --timescale 1ns/1ps +test=workload \
    "+period_ns=$period" 2>&1 | tee "$log" | grep --line-buffered '^\['
  status=${PIPESTATUS[0]}
  set -e
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$((tenths / 10)).$((tenths % 10))
  echo "activity: simulation ended with status $status after $seconds s"
  printf "figure\tvalue\ndesign\t%s\ntest\tworkload\nclk_dsp_period_ns\t%s\nthreads\t%s\nwall_seconds\t%s\nexit_status\t%s\n" \
    "$design" "$period" "$threads" "$seconds" "$status" > "$build/run.tsv"
  if [ "$status" -ne 0 ]; then
    grep -i 'BENCH FAIL\|error' "$log" | head -n 5 || true
    echo "activity: FAIL, the simulator exited with status $status"
    exit 1
  fi
else
  log=$judge_only
  echo "activity: judging $log"
fi

# Judge the log and write the table
python3 - "$log" "$build/activity.tsv" <<'PY'
import sys

log_path, table_path = sys.argv[1], sys.argv[2]
PINS = ["u_snap_%s.%s" % (macro, clock) for clock in ("wclk", "rclk") for macro in ("a0", "a1", "b0", "b1")]
PINS += ["u_fft_ram0.clk", "u_fft_ram1.clk", "u_avg_a.clk", "u_avg_b.clk"]
GATED = PINS[:8] + ["u_avg_a.clk", "u_avg_b.clk"]
KINDS = {"clock": 16, "macro_pin": 12, "gated_pin": 10, "snapshot_read": 4, "average_cause": 2, "data_pins": 4,
         "loop": 2, "run": 6}
MUST_BE_ZERO = {"unexplained", "overlapped", "missed_cycles"}
MAY_BE_ZERO = {"unknown_edges"}

problems = []
text = open(log_path, errors="replace").read().splitlines()

# Require BENCH PASS as the bench's last line
bench = [line for line in text if line.strip() and not line.startswith("ACTIVITY ")]
if any(line.startswith("BENCH FAIL") for line in bench):
    problems.append("the bench printed BENCH FAIL")
passes = [i for i, line in enumerate(bench) if line.startswith("BENCH ")]
if not passes or bench[passes[-1]].strip() != "BENCH PASS":
    problems.append("the run did not end with BENCH PASS")

# Require the END line, last, with the count of the lines before it
activity = [line[len("ACTIVITY "):] for line in text if line.startswith("ACTIVITY ")]
ends = [i for i, line in enumerate(activity) if line.startswith("END ")]
rows = activity
if not ends:
    problems.append("the line ACTIVITY END is missing, so the output is cut off")
else:
    rows = activity[:ends[-1]]
    if len(ends) > 1 or ends[-1] != len(activity) - 1:
        problems.append("ACTIVITY END is not the last ACTIVITY line once")
    try:
        count = int(activity[ends[-1]].split()[1])
    except (IndexError, ValueError):
        count = -1
    if count != len(rows):
        problems.append("ACTIVITY END gives %d lines, %d came before it" % (count, len(rows)))

# Split the rows by their header
headers = {}
tables = {}
for row in rows:
    fields = row.split("\t")
    if fields[0] == "header":
        headers[fields[1]] = fields[2:]
        continue
    kind = fields[0]
    if kind not in headers:
        problems.append("row before its header: %s" % row)
        continue
    if len(fields) - 1 != len(headers[kind]):
        problems.append("row with %d fields, its header has %d: %s" % (len(fields) - 1, len(headers[kind]), row))
        continue
    tables.setdefault(kind, []).append(dict(zip(headers[kind], fields[1:])))

for kind, number in KINDS.items():
    if len(tables.get(kind, [])) != number:
        problems.append("%d %s rows, expected %d" % (len(tables.get(kind, [])), kind, number))
if not tables.get("bank"):
    problems.append("no bank rows")


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


# Check every counter: non-zero unless listed
for kind, table in tables.items():
    for entry in table:
        name = list(entry.values())[0]
        for column, value in entry.items():
            figure = number(value)
            if figure is None or column in MAY_BE_ZERO:
                continue
            if column in MUST_BE_ZERO and figure != 0:
                problems.append("%s %s: %s is %s, must be 0" % (kind, name, column, value))
            elif column not in MUST_BE_ZERO and figure == 0:
                problems.append("%s %s: %s is 0" % (kind, name, column))

# Check that each macro pin sees the edges of its net, and that every shared read goes to one macro
clocks = {entry["net"]: entry["edges"] for entry in tables.get("clock", [])}
pins = {entry["pin"]: entry for entry in tables.get("macro_pin", [])}
for pin in PINS:
    if pin not in pins:
        problems.append("no row for macro pin %s" % pin)
    elif pins[pin]["edges"] != clocks.get(pins[pin]["clock"]):
        problems.append("%s: %s edges, its net %s %s" % (pin, pins[pin]["edges"], pins[pin]["clock"],
                                                          clocks.get(pins[pin]["clock"])))
reads = tables.get("snapshot_read", [])
for entry in reads:
    if not entry["own_read_edges"] == entry["split_enable_edges"] == entry["own_words_taken"]:
        problems.append("%s: %s own reads, %s edges with its split enable, %s words taken" % (
            entry["pin"], entry["own_read_edges"], entry["split_enable_edges"], entry["own_words_taken"]))
if reads and sum(int(entry["own_read_edges"]) for entry in reads) != int(reads[0]["stage0_read_edges"]):
    problems.append("the own reads of the four snapshot macros do not add up to the stage 0 reads")

# Hold each gated pin to its enable: every enabled cycle has its edge, and an edge without an enable is allowed
# only as one lead edge a window of the enable register, or on the averager pins in the clk_est reset or the clear
print("activity: gated pin rule: enabled_cycles <= edges <= enabled_cycles + windows + reset_clear_edges, "
      "and missed_cycles = 0")
print("activity:   edges: rising edges at the macro clock pin, behind its gate")
print("activity:   enabled_cycles: edges of the gate's own clock with the macro's we, re or ce at 1")
print("activity:   windows: runs of consecutive cycles of that clock with the gate's enable register at 1")
print("activity:   reset_clear_edges: averager pins only, pin edges with the clk_est reset, clear_start or "
      "clear_busy at 1 and ce at 0")
print("activity:   missed_cycles: enabled cycles whose edge did not reach the pin")
print("activity: %-14s %-24s %8s %8s %8s %8s %8s  %s" % ("pin", "enable register", "edges", "enabled", "windows",
                                                           "reset", "missed", "allowed"))
gated = {entry["pin"]: entry for entry in tables.get("gated_pin", [])}
for pin in GATED:
    entry = gated.get(pin)
    if entry is None:
        problems.append("no gated_pin row for %s" % pin)
        continue
    try:
        edges, enabled, windows = (int(entry[key]) for key in ("edges", "enabled_cycles", "windows"))
        structural = int(entry["reset_clear_edges"]) if pin.startswith("u_avg_") else 0
    except ValueError:
        problems.append("gated_pin %s: a count is not a number" % pin)
        continue
    if pin.startswith("u_snap_") and entry["reset_clear_edges"] != "-":
        problems.append("gated_pin %s: a snapshot pin has no reset or clear allowance" % pin)
    if pin in pins and pins[pin]["edges"] != entry["edges"]:
        problems.append("%s: %s edges in the macro pin row, %s in the gated pin row" % (pin, pins[pin]["edges"],
                                                                                       entry["edges"]))
    ceiling = enabled + windows + structural
    verdict = "ok" if enabled <= edges <= ceiling else "FAIL"
    if entry["missed_cycles"] != "0":
        verdict = "FAIL"
    print("activity: %-14s %-24s %8d %8d %8d %8s %8s  %d to %d, %s" % (pin, entry["open_register"], edges, enabled,
                                                                      windows, entry["reset_clear_edges"],
                                                                      entry["missed_cycles"], enabled, ceiling,
                                                                      verdict))
    if edges < enabled:
        problems.append("%s: %d edges, fewer than its %d enabled cycles" % (pin, edges, enabled))
    elif edges > ceiling:
        problems.append("%s: %d edges, more than %d enabled cycles + %d windows + %d reset and clear edges" % (
            pin, edges, enabled, windows, structural))

# Write the table and report
with open(table_path, "w") as table:
    table.write("".join(row + "\n" for row in rows))
for problem in problems:
    print("activity: %s" % problem)
if problems:
    print("activity: FAIL, %d problems in %s" % (len(problems), log_path))
    sys.exit(1)
print("activity: PASS, %d lines in %s" % (len(rows), table_path))
PY
