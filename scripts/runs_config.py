#!/usr/bin/env python3
# Design file and configuration of the 1.25 GHz grade without some bench runs, for the mutants check only

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--drop", action="append", required=True, help="bench run to leave out, e.g. aimed_bypass")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Copy design_fast.json without the runs
design = json.load(open("design_fast.json"))
runs = design["bench"]["plusargs"]
kept = [run for run in runs if not any(run.split() == ["+test=" + name] for name in options.drop)]
if len(kept) != len(runs) - len(options.drop):
    raise SystemExit("runs config: %s not all among the bench runs %s" % (options.drop, runs))
design["bench"]["plusargs"] = kept
os.makedirs(options.out, exist_ok=True)
design_path = os.path.join(options.out, "design_fast.json")
with open(design_path, "w") as output:
    output.write(json.dumps(design, indent=2) + "\n")

# Copy the grade's configuration with the new design file
config = open("signoff/feq_fast.toml").read()
if config.count('design = "design_fast.json"') != 1:
    raise SystemExit("runs config: signoff/feq_fast.toml does not name design_fast.json once")
with open(os.path.join(options.out, "feq_fast.toml"), "w") as output:
    output.write(config.replace('design = "design_fast.json"', 'design = "%s"' % design_path))
print("runs config: %s without %s, %d of %d runs" % (design_path, ", ".join(options.drop), len(kept), len(runs)))
