# Starting and final utilization

import argparse
import os
import re

from check_common import PHYSICAL_ONLY, SPARE, Check, lef_sizes, read_components, stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--target-pct", type=float, default=54.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    options = parser.parse_args()

    check = Check("utilization", options.pending)
    print("Utilization of %s (stage %s), started from %s" %
          (options.def_file, stage(options.def_file), options.netlist))
    for path in (options.def_file, options.netlist):
        if not os.path.exists(path):
            check.item("inputs", "%s is missing" % path, "present", False)
    if check.items:
        check.finish()
    sizes = lef_sizes(options.platform)

    # Measure the core from its rows
    _, rows, components = read_components(options.def_file)
    if not rows:
        check.item("core", "the database has no rows", "rows", False)
        check.finish()
    site = sizes[rows[0][0]]
    x_low = min(x for _, x, _, _, _ in rows)
    x_high = max(x + count * step for _, x, _, count, step in rows)
    y_low = min(y for _, _, y, _, _ in rows)
    y_high = max(y for _, _, y, _, _ in rows) + site[1]
    core_area = (x_high - x_low) * (y_high - y_low)
    print("Core %.3f x %.3f um, %.1f um2" % (x_high - x_low, y_high - y_low, core_area))

    # Add up the synthesized cells and macros
    synthesized = {"cells": 0.0, "macros": 0.0}
    missing = set()
    for line in open(options.netlist):
        found = re.match(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master = found.group(1)
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        synthesized["macros" if master.startswith("fake") else "cells"] += width * height
    if missing:
        check.item("netlist", "no LEF size for %s" % ", ".join(sorted(missing)[:4]), "every master", False)

    # Add up what is placed now, the spare cells apart
    placed = {"cells": 0.0, "macros": 0.0}
    spare_area = 0.0
    spare_count = 0
    for name, master in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if SPARE.match(name):
            spare_area += width * height
            spare_count += 1
            continue
        placed["macros" if master.startswith("fake") else "cells"] += width * height

    start_pct = 100.0 * (synthesized["cells"] + synthesized["macros"]) / core_area
    final_pct = 100.0 * (placed["cells"] + placed["macros"]) / core_area
    growth = 100.0 * (placed["cells"] / synthesized["cells"] - 1.0) if synthesized["cells"] else 0.0
    check.table("Area over the core of %.1f um2" % core_area,
                ["", "Cells um2", "Macros um2", "Utilization"],
                [["synthesized", "%.1f" % synthesized["cells"], "%.1f" % synthesized["macros"], "%.1f%%" % start_pct],
                 [stage(options.def_file), "%.1f" % placed["cells"], "%.1f" % placed["macros"], "%.1f%%" % final_pct],
                 ["spare cells (%d)" % spare_count, "%.1f" % spare_area, "", "%.1f%%" % (100.0 * spare_area / core_area)]])
    check.item("starting utilization", "%.1f%%" % start_pct,
               "%.0f%% +- %.0f" % (options.target_pct, options.tolerance_pct),
               abs(start_pct - options.target_pct) <= options.tolerance_pct)
    check.item("final utilization", "%.1f%% (cells %+.1f%% since synthesis)" % (final_pct, growth), "", None)
    check.item("spare cells", "%d cells, %.1f um2, apart from the figures above" % (spare_count, spare_area), "", None)
    check.finish()


if __name__ == "__main__":
    main()
