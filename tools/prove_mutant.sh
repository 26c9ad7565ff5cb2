#!/usr/bin/env bash
# Equivalence proof of a mutant against the RTL

set -euo pipefail
cd "$(dirname "$0")/.."

must_refute=0
if [ "${1:-}" = "--must-refute" ]; then
  must_refute=1
  shift
fi
patch_file=${1:?mutant patch}
unit=${2:?unit or feq}
budget=${3:?wall budget in seconds}
out=${4:?output folder}
mode=${PROOF_MODE:-reset}
reset_cycles=${PROOF_RESET_CYCLES:-4}
threads=${PROOF_THREADS:-4}
taps=${TAPS:-11}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
name=$(basename "$patch_file" .patch)
echo "prove mutant: $name on $unit, mode $mode, budget $budget s, $threads threads"

# Pick the clocks and resets of the unit
case $unit in
  feq)
    clocks="'clk_dsp', 'pclk', 'scan_clk'"
    resets="rst_dsp_n: 0, presetn: 0"
    constants="constants: {scan_en: 0, scan_mode: 0}"
    parameters="-G TAPS=$taps"
    extra="";;
  feq_cdc)
    clocks="'clk_est', 'pclk'"
    resets="est_rst: 1, p_rst: 1"
    constants=""
    parameters=""
    extra="";;
  feq_fft)
    clocks="'clk'"
    resets="rst: 1"
    constants=""
    parameters=""
    extra="";;
  feq_fft_observed)
    clocks="'clk'"
    resets="rst: 1"
    constants=""
    parameters=""
    extra="tests/cases/feq_fft_observed.sv";;
  feq_adapt)
    clocks="'clk'"
    resets="rst: 1"
    constants=""
    parameters="-G TAPS=$taps"
    extra="";;
  *)
    echo "prove mutant: no clocks and resets known for unit $unit" >&2
    exit 4;;
esac

# Copy the RTL and apply the mutant
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")
cp -r rtl "$out/mutant_rtl"
if ! patch -s --no-backup-if-mismatch -d "$out/mutant_rtl" -p2 < "$patch_file"; then
  echo "prove mutant: $patch_file does not apply to rtl/" >&2
  exit 4
fi
diff -r rtl "$out/mutant_rtl" > "$out/mutant.diff" || true
if [ ! -s "$out/mutant.diff" ]; then
  echo "prove mutant: $patch_file changes nothing" >&2
  exit 4
fi
sed 's/^/  /' "$out/mutant.diff"

# List the libraries and the sources in design.json's order
libraries=()
for vt in LVT RVT SLVT; do
  for library in "$platform"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    libraries+=("$library")
  done
done
for macro in fakeregfile_64x64 fakeram7_256x32 fakeram_256x64; do
  libraries+=("$platform/lib/NLDM/$macro.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mutant_sources=()
for source in "${sources[@]}"; do
  mutant_sources+=("$out/mutant_rtl/${source#rtl/}")
done

# Add the wrapper that a unit proof may need, to both sides
if [ -n "$extra" ]; then
  sources+=("$extra")
  mutant_sources+=("$extra")
fi

# Write the reference of the RTL
echo "prove mutant: reference of the RTL"
# shellcheck disable=SC2086
gatesyn ref --top "$unit" $parameters "${library_flags[@]}" --findings "$out/in/ref.findings" \
  -o "$out/in/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1 || { tail -5 "$out/ref.log"; exit 4; }
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$out/in/ref.findings"; then
  golden_x=dont_care
fi

# Synthesize the mutant, keeping every register and its polarity
echo "prove mutant: synthesis of the mutant"
start=$(date +%s)
# shellcheck disable=SC2086
gatesyn --top "$unit" $parameters "${library_flags[@]}" --same-polarity --registers keep --provable \
  --period 889 --threads "$threads" --stages "$out/in/stages" -o "$out/in/net.v" "${mutant_sources[@]}" \
  > "$out/synth.log" 2>&1 || { tail -5 "$out/synth.log"; exit 4; }
echo "prove mutant: synthesis took $(( $(date +%s) - start )) s"

# Write the job, with the inputs one folder below the check's own
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${quoted%, }]
mode: $mode
reset: {$resets}
reset_cycles: $reset_cycles
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
trace_vcd: 'trace.vcd'
EOF

# Run the check and read its exit code
# Only 0 is a proof. 1 is a difference with its trace, 2 no answer within the budget.
echo "prove mutant: check started $(date -u +%H:%M:%S)"
start=$(date +%s)
status=0
(cd "$out" && eqcheck --config job.yaml > check.log 2>&1) || status=$?
echo "prove mutant: check ended after $(( $(date +%s) - start )) s with exit code $status"
grep -E "Verdict|diagnosis" "$out/check.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' | cut -c1-300
case $status in
  0) result=proved;;
  1) result=refuted;;
  2) result=undecided;;
  *) result=error;;
esac
echo "prove mutant: $name on $unit, mode $mode, budget $budget s: $result"
if [ "$must_refute" -eq 1 ]; then
  if [ "$result" = refuted ]; then
    echo "prove mutant: $name was refuted, as it must"
    exit 0
  fi
  echo "prove mutant: $name, which the bench catches, ended $result"
  exit 1
fi
case $result in
  proved) exit 0;;
  refuted) exit 1;;
  undecided) exit 2;;
  *) exit 4;;
esac
