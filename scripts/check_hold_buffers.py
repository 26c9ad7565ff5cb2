# Hold-buffer area and hold slack at the typical corner

import argparse
import os

from check_common import Check, run_sessions, stage

# Shares of standard-cell area that the plan gives each source of hold repair, in percent
PLANNED_SHARES = [
    ("macro input pins", 2.0),
    ("scan shift hops within a domain", 2.5),
    ("converter inputs", 1.0),
    ("paths between trees", 1.0),
    ("channelizer outputs", 0.25),
    ("other paths (reserve)", 1.25),
]
DOMAINS = ["clk_dsp", "clk_est", "pclk", "scan_clk hops"]


FUNCTIONAL_CLOCKS = {"clk_dsp", "clk_est", "pclk"}


def source_of(tree):
    """Name the plan's source of hold repair that a buffer tree serves."""
    kinds = {sink.split(":", 1)[0] for sink in tree["sinks"]}
    ports = [sink.split(":", 1)[1] for sink in tree["sinks"] if sink.startswith("port:")]
    sources = set(tree["source_clocks"]) & FUNCTIONAL_CLOCKS
    sinks = set(tree["sink_clocks"]) & FUNCTIONAL_CLOCKS
    if "macro" in kinds:
        return "macro input pins"
    if any(port.startswith("conv_") for port in tree["source_ports"]):
        return "converter inputs"
    if any(port.startswith("chan_") for port in ports):
        return "channelizer outputs"
    if sources and sinks and sources != sinks:
        return "paths between trees"
    if "scan" in kinds:
        return "scan shift hops within a domain"
    return "other paths (reserve)"


def domain_of(tree):
    """Name the clock of the registers that a buffer tree feeds, or else of its data."""
    kinds = {sink.split(":", 1)[0] for sink in tree["sinks"]}
    if "scan" in kinds and "macro" not in kinds:
        return "scan_clk hops"
    for clocks in (tree["sink_clocks"], tree["source_clocks"]):
        functional = sorted(set(clocks) & FUNCTIONAL_CLOCKS)
        if functional:
            return "+".join(functional)
    return "no clock"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--limit-pct", type=float, default=8.0)
    options = parser.parse_args()

    check = Check("hold_buffer_area", options.pending)
    print("Hold buffers and hold at TT on %s (stage %s)" % (options.def_file, stage(options.def_file)))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "measure_hold.tcl")
    results = run_sessions(script, [("func", "TT"), ("shift", "TT")], options.threads, options.work,
                           options.platform, options.def_file)

    # Read the tables of both sessions
    func = results[("func", "TT")]
    shift = results[("shift", "TT")]
    if func is None or shift is None:
        check.item("measurement", "an OpenROAD session failed", "both modes measured", False)
        check.finish()
    cell_area = None
    spares = None
    trees = []
    slacks = []
    settings = {}
    for mode, rows in (("func", func), ("shift", shift)):
        for row in rows:
            if row[0] == "slack" and len(row) == 4:
                slacks.append((mode, row[1], row[2], row[3]))
            elif row[0] in ("tree_built", "parasitics") and len(row) == 2:
                settings["%s %s" % (mode, row[0])] = row[1]
            elif row[0] == "cells" and len(row) == 3:
                cell_area = float(row[1])
            elif row[0] == "spares" and len(row) == 3:
                spares = (float(row[1]), int(row[2]))
            elif row[0] == "tree" and len(row) == 8:
                trees.append({"root": row[1], "count": int(row[2]), "area": float(row[3]),
                              "sinks": row[4].split(), "source_ports": row[5].split(),
                              "source_clocks": row[6].split(), "sink_clocks": row[7].split()})
            else:
                check.item("measurement", "unparsed line in %s table: %s" % (mode, " ".join(row)[:80]),
                           "every line read", False)
    if cell_area is None or cell_area <= 0:
        check.item("measurement", "no standard-cell area", "area measured", False)
        check.finish()

    if spares is None:
        check.item("measurement", "no spare cell count", "spare cells counted apart", False)
    else:
        print("Spare cells: %d, %.1f um2, left out of the standard-cell area" % (spares[1], spares[0]))

    built = settings.get("func tree_built") == "1"
    print("Clock tree: %s; parasitics: %s" % ("built, clocks propagated" if built else "not built, ideal clocks",
                                             settings.get("func parasitics", "unknown")))

    # Share out the buffer area by source and by domain
    by_source = {name: [0.0, 0] for name, _ in PLANNED_SHARES}
    by_domain = {name: [0.0, 0] for name in DOMAINS}
    for tree in trees:
        source = by_source[source_of(tree)]
        source[0] += tree["area"]
        source[1] += tree["count"]
        domain = by_domain.setdefault(domain_of(tree), [0.0, 0])
        domain[0] += tree["area"]
        domain[1] += tree["count"]
    total_area = sum(tree["area"] for tree in trees)
    total_count = sum(tree["count"] for tree in trees)
    total_pct = 100.0 * total_area / cell_area

    rows = []
    for name, planned in PLANNED_SHARES:
        area, count = by_source[name]
        share = 100.0 * area / cell_area
        rows.append([name, count, "%.2f" % area, "%.2f%%" % share, "%.2f%%" % planned,
                     "within" if share <= planned else "over"])
    rows.append(["total", total_count, "%.2f" % total_area, "%.2f%%" % total_pct,
                 "%.2f%%" % sum(planned for _, planned in PLANNED_SHARES), ""])
    check.table("Hold buffers by source, against the plan's shares of %.1f um2 of standard cells" % cell_area,
                ["Source", "Buffers", "Area um2", "Share", "Plan", ""], rows)

    rows = []
    for name, (area, count) in by_domain.items():
        rows.append([name, count, "%.2f" % area, "%.2f%%" % (100.0 * area / cell_area)])
    check.table("Hold buffers by the clock of the registers they feed",
                ["Domain", "Buffers", "Area um2", "Share"], rows)

    check.item("hold buffer area", "%.2f%% (%.2f um2, %d buffers)" % (total_pct, total_area, total_count),
               "< %.2f%%" % options.limit_pct, total_pct < options.limit_pct)

    # Judge hold slack at TT
    rows = []
    for mode, clock, slack, endpoint in slacks:
        rows.append([mode, clock, slack and "%.1f" % float(slack), endpoint])
    check.table("Hold slack at TT (ps)%s" % ("" if built else ", ideal clocks"),
                ["Mode", "Clock", "Slack", "Worst endpoint"], rows)
    expected = {("func", "clk_dsp"), ("func", "clk_est"), ("func", "pclk"), ("func", "any check"),
                ("shift", "scan_clk"), ("shift", "any check")}
    found = {(mode, clock) for mode, clock, _, _ in slacks}
    for mode, clock in sorted(expected - found):
        check.item("hold %s %s" % (mode, clock), "not reported", ">= 0 ps", False)
    for mode, clock, slack, endpoint in slacks:
        if not slack:
            check.item("hold %s %s" % (mode, clock), "no hold path", ">= 0 ps", False)
        else:
            check.item("hold %s %s" % (mode, clock), "%.1f ps" % float(slack), ">= 0 ps", float(slack) >= 0.0)
    check.finish()


if __name__ == "__main__":
    main()
