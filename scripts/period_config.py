#!/usr/bin/env python3
# Design file and configuration at another clk_dsp period, for bench runs only

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True, help="clk_dsp period in ns")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Copy design.json with the new period
design = json.load(open("design.json"))
design["clocks"][0]["period_ns"] = options.period
design["clocks"][0]["target_ns"] = options.period
os.makedirs(options.out, exist_ok=True)
design_path = os.path.join(options.out, "design_%d.json" % round(options.period * 1000))
with open(design_path, "w") as output:
    output.write(json.dumps(design, indent=2) + "\n")

# Write a configuration that reads it; the limits stay the main line's, since only design and bench run
with open(os.path.join(options.out, "feq_%d.toml" % round(options.period * 1000)), "w") as output:
    output.write('include = ["signoff/feq.limits.toml", "signoff/feq_feed.toml", "signoff/feq_design.toml"]\n')
    output.write('design = "%s"\n' % design_path)
print("period config: %s at clk_dsp %.3f ns" % (design_path, options.period))
