#!/usr/bin/env python3
# Design files of the two grades

import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--main", default="design.json")
parser.add_argument("--grade", default="design_fast.json")
parser.add_argument("--main-limits", default="signoff/feq.limits.toml")
parser.add_argument("--grade-limits", default="signoff/feq_fast.limits.toml")
options = parser.parse_args()


def clock_periods(limits_path):
    limits = tomllib.load(open(limits_path, "rb"))
    periods = {}
    for clock in limits["timing"]["clock"]:
        for name in clock["name"]:
            periods[name] = clock["period_ns"]
    return periods


failures = []

# Compare everything but the clk_dsp period
main = json.load(open(options.main))
grade = json.load(open(options.grade))
main_rest = json.loads(json.dumps(main))
grade_rest = json.loads(json.dumps(grade))
for design in (main_rest, grade_rest):
    design["clocks"][0]["period_ns"] = None
    design["clocks"][0]["target_ns"] = None
if main_rest != grade_rest:
    for key in sorted(set(main_rest) | set(grade_rest)):
        if main_rest.get(key) != grade_rest.get(key):
            failures.append("key %s differs between %s and %s" % (key, options.main, options.grade))

# Hold each clk_dsp period to its grade's limits
for path, design, limits_path in ((options.main, main, options.main_limits), (options.grade, grade, options.grade_limits)):
    clock = design["clocks"][0]
    period = clock_periods(limits_path)[clock["port"]]
    print("design files: %s gives %s at %.3f ns, %s holds %.3f ns" % (path, clock["port"], clock["period_ns"], limits_path, period))
    for key in ("period_ns", "target_ns"):
        if abs(clock[key] - period) > 1e-9:
            failures.append("%s: %s %s is %.3f ns, not %.3f ns as %s holds" % (path, clock["port"], key, clock[key], period, limits_path))

for failure in failures:
    print("FAIL  " + failure)
if failures:
    sys.exit(1)
print("PASS  design files differ only in the clk_dsp period of each grade")
