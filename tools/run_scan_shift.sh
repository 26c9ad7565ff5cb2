#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/feq/flow/results/3_place.v}
order=${2:-$(dirname "$netlist")/scan_chains.tsv}
build=${SCAN_BUILD:-build/scan/shift}
threads=${SCAN_THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
for input in "$netlist" "$order"; do
  if [ ! -f "$input" ]; then
    echo "scan shift: $input not found" >&2
    exit 1
  fi
done
echo "scan shift: $netlist with the chains of $order"

# Copy the kit's RVT cell models under the LVT and SLVT names too
# Flops and latches get 10 ps from clock to output, since with zero delay a register behind a deeper branch of
# a buffered clock tree could take its neighbour's new bit on the same edge.
python3 - "$kit" "$build/cells.v" <<'EOF'
import re
import sys

kit, target = sys.argv[1:3]
groups = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
primitives = {}
modules = []
for group in groups:
    text = open(f"{kit}/asap7sc7p5t_{group}.v").read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        body = match.group(0)
        if re.match(r"(DFF|SDF|DLL|DHL)", match.group(1)):
            body, count = re.subn(r"\bbuf \((QN?), (int_fwire_\w+)\);", r"buf #0.01 (\1, \2);", body)
            if count != 1:
                sys.exit(f"scan shift: no single output buffer in {match.group(1)}")
        modules.append(body)
if not modules or not primitives:
    sys.exit("scan shift: no cell models read from " + kit)
with open(target, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    handle.write("\n".join(primitives.values()) + "\n")
    for vt in ("R", "L", "SL"):
        for body in modules:
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, body) + "\n")
print(f"scan shift: {len(modules)} cell models in three Vt flavours, {len(primitives)} primitives")
EOF

# Count each chain's flops and lockup latches from the chain order
# Every scan flop passes its scan input out inverted on QN and a latch does not, so a chain with an odd
# number of flops inverts.
python3 - "$order" "$build/chains.txt" <<'EOF'
import csv
import sys

source, target = sys.argv[1:3]
flops = [0] * 16
latches = [0] * 16
with open(source) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        chain = int(row["chain"])
        if row["kind"] == "flop":
            flops[chain] += 1
        else:
            latches[chain] += 1
if min(flops) == 0:
    sys.exit(f"scan shift: {source} leaves a chain empty")
with open(target, "w") as handle:
    for count, latch_count in zip(flops, latches):
        handle.write(f"{count} {latch_count} {count % 2}\n")
print(f"scan shift: {sum(flops)} flops and {sum(latches)} lockup latches in 16 chains")
EOF

# List the sources
list_sources() {
  {
    echo "-nospecify"
    echo "$build/cells.v"
    python3 -c 'import json; print("\n".join("rtl/macros/%s.sv" % name for name in json.load(open("design.json"))["macros"]))'
    echo "$1"
    echo "tests/scan/feq_scan_tb.sv"
  } > "$2"
}

# Shift through the netlist, and report the run by the testbench's lines
run() {
  local name=$1 files=$2 chains=$3
  local log="$build/$name.log"
  local start
  start=$(date +%s)
  if poppy sim -f "$files" --top feq_scan_tb --seed 1 --threads "$threads" "+chains=$chains" > "$log" 2>&1; then
    status=pass
  else
    status=fail
  fi
  grep "^SCAN" "$log" || tail -20 "$log"
  if [ "$status" = pass ] && ! grep -q "^SCAN PASS" "$log"; then
    status=fail
  fi
  echo "scan shift: $name run ended in $(( $(date +%s) - start )) s, $status"
}

passed=0
failed=0

# Run the stitched netlist, which must pass
echo "scan shift: stitched netlist"
list_sources "$netlist" "$build/files.f"
run stitched "$build/files.f" "$build/chains.txt"
if [ "$status" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

# Expect one flop too many in chain 0, which must fail
echo "scan shift: chain 0 expected one flop longer, which must fail"
awk 'NR == 1 {print $1 + 1, $2, ($1 + 1) % 2; next} {print}' "$build/chains.txt" > "$build/chains_long.txt"
run wrong_length "$build/files.f" "$build/chains_long.txt"
if [ "$status" = fail ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "scan shift: a wrong length passed"; fi

# Bypass one flop of the longest chain in a copy of the netlist, which must fail
echo "scan shift: one flop of a chain bypassed in the netlist, which must fail"
python3 - "$netlist" "$order" "$build/broken.v" <<'EOF'
import csv
import re
import sys

source, order, target = sys.argv[1:4]
rows = list(csv.DictReader(open(order), delimiter="\t"))
text = open(source).read()


def pins(name):
    match = re.search(r"\s" + re.escape("\\" + name + " ") + r"\s*\((.*?)\);", text, re.S)
    if not match:
        match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan shift: {name} not in {source}")
    return match


# Take the middle flop of chain 5 and feed its scan input from the flop two ahead
chain = [row for row in rows if row["chain"] == "5"]
middle = len(chain) // 2
victim, source_flop = chain[middle], chain[middle - 2]
if victim["kind"] != "flop" or source_flop["kind"] != "flop" or chain[middle - 1]["kind"] != "flop":
    sys.exit("scan shift: chain 5 has a latch where a flop was to be bypassed")
qn = re.search(r"\.QN\(([^)]*)\)", pins(source_flop["element"]).group(1)).group(1)
match = pins(victim["element"])
body = re.sub(r"\.SI\([^)]*\)", f".SI({qn})", match.group(1), count=1)
open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"scan shift: {victim['element']} now takes {qn} from {source_flop['element']}")
EOF
list_sources "$build/broken.v" "$build/files_broken.f"
run broken "$build/files_broken.f" "$build/chains.txt"
if [ "$status" = fail ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "scan shift: a broken chain passed"; fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
