#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

must_fail=""
must_fail_gates=""
if [ "${1:-}" = "--must-fail" ]; then
  must_fail=$2
  shift 2
elif [ "${1:-}" = "--must-fail-gates" ]; then
  must_fail_gates=$2
  shift 2
fi
netlist=${1:?netlist}
description=${2:?scan chain description}
build=${SCAN_BUILD:-build/scan/shift}
threads=${SCAN_THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
for input in "$netlist" "$description"; do
  if [ ! -f "$input" ]; then
    echo "scan shift: $input not found" >&2
    exit 1
  fi
done
echo "scan shift: $netlist with the chains of $description"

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

# List the sources of a run
list_sources() {
  {
    echo "-nospecify"
    echo "$build/cells.v"
    python3 -c 'import json; print("\n".join("rtl/macros/%s.sv" % name for name in json.load(open("design.json"))["macros"]))'
    echo "$1"
    echo "$2"
    echo "tests/scan/feq_scan_tb.sv"
  } > "$3"
}

# Shift through a netlist as a description says, and report the run by the testbench's lines
# A description that does not read ends the run as unread, which is neither a pass nor a failed shift.
run() {
  local name=$1 run_netlist=$2 run_description=$3
  local log="$build/$name.log"
  local start
  start=$(date +%s)
  if ! python3 tests/scan/scan_description.py "$run_description" "$build/$name.sv" > "$log" 2>&1; then
    cat "$log"
    status=unread
    echo "scan shift: $name run ended in $(( $(date +%s) - start )) s, $status"
    return
  fi
  cat "$log"
  list_sources "$run_netlist" "$build/$name.sv" "$build/$name.f"
  if poppy sim -f "$build/$name.f" --top feq_scan_tb --seed 1 --threads "$threads" >> "$log" 2>&1; then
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

# Run a bad description, which must fail on its broken chain and on no other
if [ -n "$must_fail" ]; then
  name=$(basename "$description" .txt)
  echo "scan shift: $name, which must fail on chain $must_fail alone"
  run "$name" "$netlist" "$description"
  failing=$(grep -E "^SCAN chain [0-9]+ \(.*, FAIL$" "$build/$name.log" | awk '{ printf "%s ", $3 }')
  if [ "$status" != fail ] || [ "$failing" != "$must_fail " ]; then
    echo "scan shift: $name ended as $status with failing chains '$failing', not on chain $must_fail alone"
    exit 1
  fi
  echo "scan shift: $name failed on chain $must_fail alone, as it must"
  exit 0
fi

# Run a bad netlist, which must fail the clock gate check on the gates given and on no other
if [ -n "$must_fail_gates" ]; then
  name=$(basename "$netlist" .v)
  echo "scan shift: $name, which must fail on clock gates $must_fail_gates alone"
  run "$name" "$netlist" "$description"
  failing=$(grep -E "^SCAN gate [a-z_]+: .*, FAIL$" "$build/$name.log" | awk '{ printf "%s ", $3 }' | tr -d :)
  if [ "$status" != fail ] || [ "$failing" != "$must_fail_gates " ]; then
    echo "scan shift: $name ended as $status with failing gates '$failing', not on $must_fail_gates alone"
    exit 1
  fi
  echo "scan shift: $name failed on clock gates $must_fail_gates alone, as it must"
  exit 0
fi

passed=0
failed=0

# Run the stitched netlist, which must pass
echo "scan shift: stitched netlist"
run stitched "$netlist" "$description"
if [ "$status" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

# Bypass one flop of a chain in a copy of the netlist, which must fail
echo "scan shift: one flop of a chain bypassed in the netlist, which must fail"
python3 - "$netlist" "$description" "$build/broken.v" <<'EOF'
import re
import sys

sys.path.insert(0, "tests/scan")
from scan_description import read

source, description, target = sys.argv[1:4]
text = open(source).read()
chains = read(description)[1]


def pins(name):
    match = re.search(r"\s" + re.escape("\\" + name + " ") + r"\s*\((.*?)\);", text, re.S)
    if not match:
        match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan shift: {name} not in {source}")
    return match


# Take the middle flop of chain 5 and feed its scan input from the flop two ahead
chain = chains[5]["elements"]
middle = len(chain) // 2
victim, source_flop = chain[middle], chain[middle - 2]
if any(element["kind"] != "flop" for element in chain[middle - 2:middle + 1]):
    sys.exit("scan shift: chain 5 has a latch where a flop was to be bypassed")
output = re.search(r"\." + source_flop["output_pin"] + r"\(([^)]*)\)", pins(source_flop["name"]).group(1)).group(1)
match = pins(victim["name"])
pin = victim["data_pin"]
body = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({output})", match.group(1), count=1)
open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"scan shift: {victim['name']} now takes {output} from {source_flop['name']}")
EOF
run broken "$build/broken.v" "$description"
if [ "$status" = fail ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "scan shift: a broken chain passed"; fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
