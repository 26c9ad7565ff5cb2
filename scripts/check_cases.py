# Testbench case files against their generator

import argparse
import filecmp
import glob
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--committed", default="tests/cases")
options = parser.parse_args()

# Regenerate every case into the work folder
os.makedirs(options.work, exist_ok=True)
for old in glob.glob(os.path.join(options.work, "tb_*.hex")):
    os.remove(old)
print("cases: regenerating into %s" % options.work)
subprocess.run([sys.executable, "model/gen_bench_cases.py", "--out", options.work], check=True,
               stdout=subprocess.DEVNULL)

# Compare both sets, file by file
generated = sorted(os.path.basename(path) for path in glob.glob(os.path.join(options.work, "tb_*.hex")))
committed = sorted(os.path.basename(path) for path in glob.glob(os.path.join(options.committed, "tb_*.hex")))
failures = 0
matched = 0
if not generated:
    print("FAIL  no case generated")
    failures += 1
for name in sorted(set(generated) | set(committed)):
    if name not in committed:
        print("FAIL  %s generated but not committed" % name)
        failures += 1
    elif name not in generated:
        print("FAIL  %s committed but no longer generated" % name)
        failures += 1
    elif not filecmp.cmp(os.path.join(options.work, name), os.path.join(options.committed, name), shallow=False):
        print("FAIL  %s differs from its generator" % name)
        failures += 1
    else:
        matched += 1
print("cases: %d of %d committed case files as generated" % (matched, len(committed)))
sys.exit(1 if failures else 0)
