# Insertion delay and skew of the clock trees

import argparse
import os

from check_common import Check, run_sessions, stage

CORNERS = ["SS", "FF", "TT"]
DOMAINS = ["clk_dsp", "clk_est", "pclk"]


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--insertion-ps", nargs=2, type=float, default=[350.0, 420.0],
                        metavar=("CLK_DSP", "CLK_EST"))
    parser.add_argument("--skew-ps", type=float, default=80.0)
    parser.add_argument("--est-after-dsp-ps", nargs=2, type=float, default=[0.0, 40.0], metavar=("MIN", "MAX"))
    options = parser.parse_args()

    check = Check("clock_tree", options.pending)
    insertion_limit = dict(zip(["clk_dsp", "clk_est"], options.insertion_ps))
    print("Clock trees on %s (stage %s)" % (options.def_file, stage(options.def_file)))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "measure_clocks.tcl")
    sessions = [("func", corner, {"FEQ_PAIRS": "1"} if corner == "SS" else {}) for corner in CORNERS]
    sessions += [("shift", corner) for corner in CORNERS]
    results = run_sessions(script, sessions, options.threads, options.work, options.platform, options.def_file)

    failed = sorted("%s %s" % key for key, rows in results.items() if rows is None)
    if failed:
        check.item("measurement", "OpenROAD failed in %s" % ", ".join(failed), "every mode and corner", False)
        check.finish()

    # Read the tables
    pins = {}
    pairs = []
    built = {}
    sinks = ["unknown"] * 4
    parasitics = "unknown"
    for (mode, corner), rows in results.items():
        for row in rows:
            if row[0] == "tree_built" and len(row) == 2:
                built[(mode, corner)] = row[1] == "1"
            elif row[0] == "sinks" and len(row) == 5:
                sinks = row[1:]
            elif row[0] == "parasitics" and len(row) == 2:
                parasitics = row[1]
            elif row[0] == "pin" and len(row) == 8:
                _, inst, pin, kind, clock, edge, early, late = row
                pins.setdefault((mode, corner), []).append(
                    {"inst": inst, "pin": pin, "kind": kind, "clock": clock,
                     "late": float(late), "mid": (float(early) + float(late)) / 2})
            elif row[0] == "pair" and len(row) == 5:
                pairs.append(tuple(row[1:]))
            else:
                check.item("measurement", "unparsed line in %s %s: %s" % (mode, corner, " ".join(row)[:80]),
                           "every line read", False)

    # Fail every item while the registers hang on the clock head
    if not all(built.values()) or len(built) != len(sessions):
        total, unbuffered, net, count = sinks
        check.item("clock tree", "not built: %s of %s clock pins on nets without a tree buffer (%s drives %s)" %
                   (unbuffered, total, net, count), "built", False)
        for item in ["insertion delay", "skew within domains", "skew across clk_dsp and clk_est",
                     "clk_est after clk_dsp"]:
            check.item(item, "not measured, no clock tree", "measured at SS, FF and TT", False)
        check.finish()
    print("Parasitics: %s; clocks propagated" % parasitics)
    check.item("clock tree", "built, every clock pin on a tree buffer", "built", True)

    # Name each pin's functional domain
    domain_of = {}
    for corner in CORNERS:
        for pin in pins.get(("func", corner), []):
            domain_of[(pin["inst"], pin["pin"])] = pin["clock"]

    # Judge insertion delay and skew in the functional mode
    rows = []
    for corner in CORNERS:
        found = pins.get(("func", corner), [])
        for domain in DOMAINS:
            members = [pin for pin in found if pin["clock"] == domain and pin["kind"] != "gate"]
            if not members:
                check.item("%s at %s" % (domain, corner), "no clock pins", "measured", False)
                continue
            insertion = max(pin["late"] for pin in members)
            latest = max(members, key=lambda pin: pin["late"])
            skew = spread([pin["mid"] for pin in members])
            registers = [pin["mid"] for pin in members if pin["kind"] == "register"]
            rows.append(["func", corner, domain, len(members), "%.1f" % insertion, "%.1f" % skew,
                         "%.1f" % (sum(registers) / len(registers)) if registers else "",
                         "%s/%s" % (latest["inst"], latest["pin"])])
            if domain in insertion_limit:
                limit = insertion_limit[domain]
                check.item("insertion %s %s" % (domain, corner), "%.1f ps" % insertion, "<= %.0f ps" % limit,
                           insertion <= limit)
            check.item("skew %s %s" % (domain, corner), "%.1f ps" % skew, "<= %.0f ps" % options.skew_ps,
                       skew <= options.skew_ps)

        # Compare the mean arrival of the clk_est registers with that of clk_dsp
        means = {}
        for domain in ("clk_dsp", "clk_est"):
            registers = [pin["mid"] for pin in found if pin["clock"] == domain and pin["kind"] == "register"]
            means[domain] = sum(registers) / len(registers) if registers else None
        if None in means.values():
            check.item("clk_est after clk_dsp %s" % corner, "no registers", "measured", False)
        else:
            difference = means["clk_est"] - means["clk_dsp"]
            low, high = options.est_after_dsp_ps
            check.item("clk_est after clk_dsp %s" % corner, "%.1f ps" % difference,
                       "%.0f to %.0f ps" % (low, high), low <= difference <= high)

        # Judge skew between the registers of each crossing pair
        # A clock gate stands at the head of its tree, so its enable is no register pair.
        arrival = {(pin["inst"], pin["clock"]): pin for pin in found}
        worst = None
        missing = 0
        gated = 0
        for from_clock, start, to_clock, end in pairs:
            if (start, from_clock) not in arrival or (end, to_clock) not in arrival:
                missing += 1
                continue
            if "gate" in (arrival[(start, from_clock)]["kind"], arrival[(end, to_clock)]["kind"]):
                gated += 1
                continue
            skew = arrival[(end, to_clock)]["mid"] - arrival[(start, from_clock)]["mid"]
            if worst is None or abs(skew) > abs(worst[0]):
                worst = (skew, start, end)
        if worst is None:
            check.item("crossing skew %s" % corner, "no crossing pairs found", "measured", False)
        else:
            check.item("crossing skew %s" % corner,
                       "%.1f ps over %d pairs (%s to %s)" % (worst[0], len(pairs) - missing - gated, worst[1],
                                                             worst[2]),
                       "<= %.0f ps" % options.skew_ps, abs(worst[0]) <= options.skew_ps)
        if missing:
            check.item("crossing pairs %s" % corner, "%d pairs without a clock arrival" % missing, "none", False)

    # Report shift mode by functional domain
    for corner in CORNERS:
        found = pins.get(("shift", corner), [])
        groups = {}
        for pin in found:
            if pin["kind"] != "gate":
                groups.setdefault(domain_of.get((pin["inst"], pin["pin"]), "unclocked in func"), []).append(pin)
        for domain in DOMAINS:
            if domain not in groups:
                check.item("shift insertion %s %s" % (domain, corner), "no clock pins", "measured", False)
        for domain in sorted(groups):
            members = groups[domain]
            latest = max(members, key=lambda pin: pin["late"])
            rows.append(["shift", corner, domain, len(members), "%.1f" % latest["late"],
                         "%.1f" % spread([pin["mid"] for pin in members]),
                         "%.1f" % (sum(pin["mid"] for pin in members) / len(members)),
                         "%s/%s" % (latest["inst"], latest["pin"])])
            check.item("shift insertion %s %s" % (domain, corner), "%.1f ps" % latest["late"], "", None)
    check.table("Clock arrival by domain (ps): insertion is the latest late arrival, skew the spread of the "
                "nominal arrival over registers and macros, mean over registers",
                ["Mode", "Corner", "Domain", "Pins", "Insertion", "Skew", "Mean", "Latest pin"], rows)
    check.finish()


if __name__ == "__main__":
    main()
