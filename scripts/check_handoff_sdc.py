#!/usr/bin/env python3
# Hand-off constraints against sign-off

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from check_common import Check

HERE = os.path.dirname(os.path.abspath(__file__))
HELPER_WORDS = re.compile(r"(^|\[)source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::|SIGNOFF_|::env|\{\*\}")
UNMATCHED = re.compile(r"^(Warning|Error) \d+: .*(not found|no valid objects)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_input(report, suffix):
    """Return the hash that the sign-off report gives for the one input whose path ends in suffix."""
    found = [value for key, value in report.get("inputs", {}).items() if key.endswith(suffix)]
    return found[0] if len(found) == 1 else None


def signoff_reference_pins(signoff, mode, kit):
    """Return the reference pins of the constraints as sign-off read them at one corner."""
    path = os.path.join(signoff, "timing", mode, kit, "effective.sdc")
    if not os.path.exists(path):
        return None
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", open(path).read())))


def reference_pins(sdc):
    """Return the reference pin of each clock in a constraints file."""
    pins = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]",
                                 open(sdc).read()):
        pins[clock] = pin
    return pins


def helper_lines(sdc):
    """Return the commands of a constraints file that still need the sign-off helpers."""
    found = []
    for line in open(sdc):
        if not line.lstrip().startswith("#") and HELPER_WORDS.search(line):
            found.append(line.strip())
    return found


def run_session(job):
    """Time one mode at one corner in a plain timer session; return its figures and problems."""
    mode, corner, libraries, netlist, spef, sdc, work = job
    log = os.path.join(work, "%s_%s.log" % (mode, corner))
    references = " ".join("%s {%s}" % pair for pair in reference_pins(sdc).items())
    environment = dict(os.environ, FEQ_LIBS=" ".join(libraries), FEQ_NETLIST=netlist, FEQ_SPEF=spef, FEQ_SDC=sdc,
                       FEQ_REFERENCE_PINS=references)
    print("  timer session %s at %s started, log in %s" % (mode, corner, log), flush=True)
    with open(log, "w") as output:
        code = subprocess.call(["sta", "-no_splash", "-exit", os.path.join(HERE, "check_handoff_sdc.tcl")],
                               env=environment, stdout=output, stderr=subprocess.STDOUT)
    figures = {}
    problems = []
    unconstrained = 0
    for line in open(log):
        words = line.split()
        if line.startswith("FIGURE ") and len(words) in (2, 3):
            figures[words[1]] = words[-1]
        elif line.startswith("REFERENCE ") and len(words) == 4:
            figures["arrival " + words[1]] = (float(words[2]) + float(words[3])) / 2
        elif UNMATCHED.match(line):
            problems.append(line.strip())
        elif re.match(r"^Error", line):
            problems.append(line.strip())
        match = re.match(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?", line)
        if match:
            unconstrained = int(match.group(1))
    if code != 0:
        problems.append("timer session exited with %d" % code)
    if "finished" not in figures:
        problems.append("timer session ended early")
    print("  timer session %s at %s finished" % (mode, corner), flush=True)
    return (mode, corner), (figures, problems, unconstrained)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of the hand-off folder's")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off command")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout that sign-off read")
    parser.add_argument("--constraints", default="constraints", help="folder of the sign-off constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "KIT", "LIBS"),
                        help="a corner, the kit's name of it and its Liberty files")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    check = Check("handoff_sdc", arguments.pending)
    os.makedirs(arguments.work, exist_ok=True)
    sdc_files = {mode: os.path.join(arguments.handoff, "feq_%s.sdc" % mode) for mode in arguments.modes}
    for override in arguments.sdc:
        mode, path = override.split("=", 1)
        sdc_files[mode] = path
    netlist = os.path.join(arguments.handoff, "feq.v")
    tolerance = arguments.tolerance_ps

    # Read the sign-off figures and the inputs they came from
    report_path = os.path.join(arguments.signoff, "report.json")
    report = {}
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        print("Sign-off report %s: %s" % (report_path, report.get("verdict", "no verdict")))
    else:
        check.item("sign-off report", "missing: %s" % report_path, "present", False)
    if report:
        layout = signed_input(report, os.path.normpath(arguments.def_file))
        same = layout is not None and os.path.exists(arguments.def_file) and layout == sha256(arguments.def_file)
        check.item("sign-off layout", "%s %s" % (os.path.basename(arguments.def_file),
                   "as signed off" if same else "differs from the signed-off one or is missing"), "same", same)
        for mode in arguments.modes:
            source = os.path.join(arguments.constraints, "feq_%s.sdc" % mode)
            signed = signed_input(report, "constraints/feq_%s.sdc" % mode)
            same = signed is not None and os.path.exists(source) and signed == sha256(source)
            check.item("sign-off constraints %s" % mode, "%s %s" % (source, "as signed off" if same else
                       "differ from the signed-off ones or are missing"), "same", same)

    # Check that each file loads without the sign-off helpers
    jobs = []
    for mode in arguments.modes:
        sdc = sdc_files[mode]
        if not os.path.exists(sdc):
            check.item("constraints %s" % mode, "missing: %s" % sdc, "present", False)
            continue
        left = helper_lines(sdc)
        check.item("helpers in %s" % os.path.basename(sdc), "%d commands" % len(left), "0", not left)
        for line in left[:3]:
            print("  needs the helpers: %s" % line)
        for corner, kit, libraries in arguments.corner:
            spef = os.path.join(arguments.handoff, "feq_%s.spef" % corner)
            missing = [path for path in [netlist, spef] + libraries.split() if not os.path.exists(path)]
            if missing:
                check.item("views %s %s" % (mode, corner), "missing: %s" % " ".join(missing), "present", False)
                continue
            jobs.append((mode, corner, libraries.split(), netlist, spef, sdc, arguments.work))

    # Time every mode and corner in a plain timer session
    print("Timing %d sessions, %d at a time" % (len(jobs), arguments.threads), flush=True)
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = dict(pool.map(run_session, jobs))

    # Compare the worst slack of each session with sign-off's
    rows = []
    arrivals = []
    pins = []
    for mode in arguments.modes:
        for corner, kit, libraries in arguments.corner:
            if (mode, corner) not in results:
                continue
            figures, problems, unconstrained = results[(mode, corner)]
            check.item("load %s %s" % (mode, corner), "%d problems" % len(problems), "0", not problems)
            for line in problems[:5]:
                print("  %s %s: %s" % (mode, corner, line))
            check.item("unconstrained endpoints %s %s" % (mode, corner), unconstrained, None, None)
            for kind in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (kind, mode, kit)
                signed = report.get("figures", {}).get(key)
                plain = figures.get(kind)
                if signed is None or plain is None:
                    check.item("%s %s %s" % (kind, mode, corner), "sign-off %s, plain session %s" %
                               ("missing" if signed is None else "%.1f ps" % (1000 * signed),
                                "missing" if plain is None else "%s ps" % plain), "both present", False)
                    rows.append([mode, corner, kind, "missing" if signed is None else "%+.1f" % (1000 * signed),
                                 "missing" if plain is None else "%+.1f" % float(plain), "", "FAIL"])
                    continue
                difference = float(plain) - 1000 * signed
                passed = abs(difference) <= tolerance and not problems
                check.item("%s %s %s" % (kind, mode, corner), "%+.1f ps from sign-off" % difference,
                           "within %.1f ps" % tolerance, passed)
                rows.append([mode, corner, kind, "%+.1f" % (1000 * signed), "%+.1f" % float(plain),
                             "%+.1f" % difference, "PASS" if passed else "FAIL"])
            for clock, pin in sorted(reference_pins(sdc_files[mode]).items()):
                key = "clock_arrival_%s_%s_%s_ns" % (clock, mode, kit)
                mean = report.get("figures", {}).get(key)
                arrival = figures.get("arrival " + clock)
                name = "reference pin %s %s %s" % (clock, mode, corner)
                if mean is None or arrival is None:
                    check.item(name, "sign-off mean %s, arrival %s" % ("missing" if mean is None else "present",
                               "missing" if arrival is None else "present"), "both present", False)
                    arrivals.append([mode, corner, clock, "missing" if mean is None else "%.1f" % (1000 * mean),
                                     "missing" if arrival is None else "%.1f" % arrival, "", "FAIL"])
                    continue
                offset = arrival - 1000 * mean
                passed = abs(offset) <= tolerance
                check.item(name, "%+.1f ps from sign-off's mean" % offset, "within %.1f ps" % tolerance, passed)
                arrivals.append([mode, corner, clock, "%.1f" % (1000 * mean), "%.1f" % arrival, "%+.1f" % offset,
                                 "PASS" if passed else "FAIL"])
            picked = signoff_reference_pins(arguments.signoff, mode, kit)
            used = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", open(sdc_files[mode]).read())))
            pins.append([mode, corner, ", ".join(picked) if picked is not None else "no report",
                         ", ".join(used) or "none"])

    check.table("Worst slack in ps, sign-off against the plain session with the hand-off views "
                "(tolerance %.1f ps)" % tolerance,
                ["mode", "corner", "kind", "sign-off", "plain", "difference", "verdict"], rows)
    check.table("Clock arrival in ps, sign-off's mean over the registers against the hand-off reference pin",
                ["mode", "corner", "clock", "sign-off mean", "reference pin", "offset", "verdict"], arrivals)
    check.table("Reference pins of the port budgets", ["mode", "corner", "sign-off at this corner", "hand-off"], pins)
    check.finish()


if __name__ == "__main__":
    main()
