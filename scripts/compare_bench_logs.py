#!/usr/bin/env python3
# Bench logs of two builds compared run by run

import argparse
import os
import re
import sys

# Run summaries of a simulator (CPU and wall time), which the bench itself never prints
EXCEPTED = re.compile(r"^- ")

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="build folder of the reference runs")
parser.add_argument("candidate", help="build folder of the runs to compare")
parser.add_argument("--run", help="compare this run alone, such as test=registers")
options = parser.parse_args()


def run_names(folder):
    path = os.path.join(folder, "runs.txt")
    if not os.path.isfile(path):
        sys.exit("compare: %s has no runs.txt" % folder)
    names = []
    for line in open(path):
        line = line.strip()
        if line:
            names.append(re.sub(r"[=,]", "_", line.lstrip("+").replace(" +", ",")))
    return names


def read_log(folder, name):
    path = os.path.join(folder, name + ".log")
    if not os.path.isfile(path):
        return None, 0
    kept = []
    excepted = 0
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if EXCEPTED.match(line):
            excepted += 1
        else:
            kept.append(line)
    return kept, excepted


# Compare each run of the candidate with the same run of the reference
names = run_names(options.candidate)
if run_names(options.reference) != names:
    sys.exit("compare: the two builds list different runs")
if options.run:
    names = [name for name in names if name == re.sub(r"[=,]", "_", options.run)]
    if not names:
        sys.exit("compare: no run named %s" % options.run)
failed = 0
compared = 0
identical = 0
for name in names:
    reference, reference_excepted = read_log(options.reference, name)
    candidate, candidate_excepted = read_log(options.candidate, name)
    if reference is None or candidate is None:
        print("MISSING %s: no log in %s" % (name, options.reference if reference is None else options.candidate))
        failed += 1
        continue
    if not reference or reference[-1] != "BENCH PASS":
        print("MISSING %s: the reference run did not pass" % name)
        failed += 1
        continue
    compared += 1
    for number in range(max(len(reference), len(candidate))):
        before = reference[number] if number < len(reference) else "(end of log)"
        after = candidate[number] if number < len(candidate) else "(end of log)"
        if before != after:
            print("DIFFERS %s at line %d" % (name, number + 1))
            print("  reference: %s" % before)
            print("  candidate: %s" % after)
            failed += 1
            break
    else:
        print("same    %s: %d lines, %d and %d excepted" % (name, len(reference), reference_excepted, candidate_excepted))
        identical += 1

print("compare: %d of %d runs identical" % (identical, len(names)))
sys.exit(1 if failed or compared == 0 else 0)
