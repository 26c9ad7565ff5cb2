#!/usr/bin/env python3
# eqcheck job for the placed netlist

import os
import sys


def main():
    folder, threads = sys.argv[1], sys.argv[2]
    libraries = sys.argv[3:]
    with open(os.path.join(folder, "ref", "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "dont_care" if loose else "free"
    print(f"equivalence_job: findings {sorted(kinds)}, golden_x {golden_x}")
    quoted = ", ".join(f"'{library}'" for library in libraries)
    job = f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/feq.v', 'ref/ref.v.boxes']
verilog_design1_top: 'feq'
verilog_design2_top: 'feq'
liberty_files: [{quoted}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk_dsp', 'pclk', 'scan_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['stages']
threads: {threads}
budget_wall_s: 1800
report_json: 'report.json'
"""
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)


if __name__ == "__main__":
    main()
