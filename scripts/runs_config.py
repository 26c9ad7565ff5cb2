#!/usr/bin/env python3
# Copy of the project whose design_fast.json leaves out some bench runs, for coverage and mutants only

import argparse
import json
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--drop", action="append", required=True, help="bench run to leave out, e.g. aimed_bypass")
parser.add_argument("--out", required=True, help="folder of the copy, which is emptied first")
options = parser.parse_args()

# Leave the runs out of design_fast.json
design = json.load(open("design_fast.json"))
runs = design["bench"]["plusargs"]
kept = [run for run in runs if not any(run.split() == ["+test=" + name] for name in options.drop)]
if len(kept) != len(runs) - len(options.drop):
    raise SystemExit("runs config: %s not all among the bench runs %s" % (options.drop, runs))
design["bench"]["plusargs"] = kept

# Copy the project without its build, history and pending list
# The rows that list the dropped runs' misses would find nothing failing in the copy.
if os.path.exists(options.out):
    shutil.rmtree(options.out)
shutil.copytree(".", options.out, symlinks=True,
                ignore=shutil.ignore_patterns("build", ".git", "pending"))

with open(os.path.join(options.out, "design_fast.json"), "w") as output:
    output.write(json.dumps(design, indent=2) + "\n")
print("runs config: %s/design_fast.json without %s, %d of %d runs" % (options.out, ", ".join(options.drop), len(kept), len(runs)))
