#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser(description="design.json of the patched copy, with its paths from the project's root")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--out", required=True, help="design.json to write")
options = parser.parse_args()

with open(os.path.join(options.source, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(options.source, path)


# Point the RTL, bench, case data and model at the copy; the specification stays at the root
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

# Tell the bench where its case files are, since it runs from the project's root
defines = design["bench"].setdefault("defines", {})
defines["FEQ_CASES"] = '"%s"' % moved("tests/cases")

with open(options.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"gate_design: wrote {options.out} from {options.source}")
