# Share of SLVT cells

import argparse
import os
import re

from check_common import PHYSICAL_ONLY, SPARE, Check, read_components, stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--limit-pct", type=float, default=35.0)
    options = parser.parse_args()

    check = Check("slvt_share", options.pending)
    print("Threshold voltage of the cells on %s (stage %s)" % (options.def_file, stage(options.def_file)))
    if not os.path.exists(options.def_file):
        check.item("database", "no database at %s" % options.def_file, "present", False)
        check.finish()

    # Count standard cells by threshold voltage
    _, _, components = read_components(options.def_file)
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    unknown = set()
    spares = 0
    for name, master in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if SPARE.match(name):
            spares += 1
            continue
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if found:
            counts[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[found.group(1)]] += 1
        elif not master.startswith("fake"):
            unknown.add(master)
    cells = sum(counts.values())
    print("Read %d components, %d standard cells without taps, fill, decap and %d spare cells" %
          (len(components), cells, spares))
    if unknown:
        check.item("masters", "no threshold voltage for %s" % ", ".join(sorted(unknown)[:4]), "every cell", False)
    if cells == 0:
        check.item("cells", "no standard cells", "cells placed", False)
        check.finish()

    rows = [[vt, count, "%.1f%%" % (100.0 * count / cells)] for vt, count in counts.items()]
    check.table("Cells by threshold voltage", ["Vt", "Cells", "Share"], rows)
    share = 100.0 * counts["SLVT"] / cells
    check.item("SLVT share", "%.1f%% (%d of %d cells)" % (share, counts["SLVT"], cells),
               "<= %.0f%%" % options.limit_pct, share <= options.limit_pct)
    check.item("spare cells", "%d, left out of the share" % spares, "", None)
    check.finish()


if __name__ == "__main__":
    main()
