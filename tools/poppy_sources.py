#!/usr/bin/env python3
# Source list of the RTL for the four-state simulator

import argparse
import json
import os
import re
import sys

CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020", "asap7sc7p5t_INVBUF_RVT_TT_201020", "asap7sc7p5t_SEQ_RVT_TT_220101")

parser = argparse.ArgumentParser()
parser.add_argument("build")
parser.add_argument("--bench", action="store_true", help="add the testbench of the design file")
parser.add_argument("--design", default="design.json", help="design file")
parser.add_argument("--extra", nargs="*", default=[], help="further sources, such as a test top")
options = parser.parse_args()

# Copy the kit's RVT cell models under the _L names that the clock head uses
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
cells = os.path.join(options.build, "cells")
os.makedirs(cells, exist_ok=True)
models = []
for name in CELL_MODELS:
    source = os.path.join(kit, name + ".v")
    if not os.path.isfile(source):
        sys.exit("sources: cell model %s not found" % source)
    target = os.path.join(cells, name + "_L.v")
    with open(source) as model:
        text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", model.read())
    with open(target, "w") as copy:
        copy.write(text)
    models.append(target)

# Write the list in the order of the design file
design = json.load(open(options.design))
lines = ["-nospecify"]
if options.bench:
    lines += ["+incdir+" + path for path in design["inc"] + design["bench"]["inc"]]
    lines += ["+define+%s=%s" % item for item in design["bench"].get("defines", {}).items()]
lines += models
lines += ["rtl/macros/%s.sv" % name for name in design["macros"]]
lines += design["files"]
if options.bench:
    lines += design["bench"]["files"]
lines += options.extra
with open(os.path.join(options.build, "files.f"), "w") as listing:
    listing.write("\n".join(lines) + "\n")
