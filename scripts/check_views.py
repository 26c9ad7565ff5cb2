#!/usr/bin/env python3
# Timing views against the block's own timing

import argparse
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

from check_common import Check

HERE = os.path.dirname(os.path.abspath(__file__))

# Arcs that each view must reproduce: mode, port and what the port is to the top
ARCS = [
    ("func", "conv_a_data[0]", "converter input setup and hold on clk_dsp"),
    ("func", "chan_a_data[0]", "channelizer output from clk_dsp"),
    ("func", "apb_prdata[0]", "APB output from pclk"),
    ("shift", "scan_in[0]", "scan input setup and hold on scan_clk"),
    ("shift", "scan_out[0]", "scan output from scan_clk"),
]


def port_declarations(netlist):
    """Return the port declarations of the netlist's module and the port names."""
    declarations = []
    with open(netlist) as text:
        for line in text:
            words = line.split()
            if words and words[0] in ("input", "output", "inout"):
                declarations.append(line.strip())
            elif declarations and words and words[0] not in ("input", "output", "inout"):
                break
    names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
    return declarations, names


def write_wrapper(netlist, path):
    """Write a netlist that holds the block as one instance of its timing view."""
    declarations, names = port_declarations(netlist)
    with open(path, "w") as out:
        out.write("module feq_view (%s);\n" % ", ".join(names))
        for declaration in declarations:
            out.write(" %s\n" % declaration)
        out.write(" feq u_view (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in names))
        out.write("endmodule\n")
    return bool(names)


def ports_delays(ports):
    """Return the commands that time each named port at 0 ps from its clock."""
    commands = []
    for port, clock, direction in ports:
        command = "set_%s_delay" % ("input" if direction == "input" else "output")
        commands.append("%s 0 -clock [get_clocks {%s}] [get_ports {%s}]" % (command, clock, port))
    return commands


def run_session(job):
    """Run one timer session; return the slack of each named port."""
    name, libraries, netlist, top, sdc, spef, ports, work = job
    log = os.path.join(work, name + ".log")
    environment = dict(os.environ, FEQ_LIBS=" ".join(libraries), FEQ_NETLIST=netlist, FEQ_TOP=top, FEQ_SDC=sdc,
                       FEQ_PORTS=" ".join(ports))
    if spef:
        environment["FEQ_SPEF"] = spef
    print("  timer session %s started, log in %s" % (name, log), flush=True)
    with open(log, "w") as output:
        code = subprocess.call(["sta", "-no_splash", "-exit", os.path.join(HERE, "check_views.tcl")],
                               env=environment, stdout=output, stderr=subprocess.STDOUT)
    slacks = {}
    problems = []
    finished = False
    for line in open(log):
        words = line.split()
        if line.startswith("ARC ") and len(words) == 4:
            slacks[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif line.startswith("ARC finished"):
            finished = True
        elif re.match(r"^(Error|Warning \d+: .*(not found|no valid objects))", line):
            problems.append(line.strip())
    if code != 0:
        problems.append("timer session exited with %d" % code)
    if not finished:
        problems.append("timer session ended early")
    print("  timer session %s finished" % name, flush=True)
    return name, (slacks, problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--views-sdc", required=True, metavar="DIR", help="folder of the views' constraints")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "KIT", "LIBS"),
                        help="a corner, the kit's name of it and its Liberty files")
    parser.add_argument("--view", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a timing view in place of the hand-off folder's")
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    check = Check("views", arguments.pending)
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.handoff, "feq.v")
    views = {}
    for corner, kit, libraries in arguments.corner:
        for mode in sorted(set(arc[0] for arc in ARCS)):
            views["%s_%s" % (mode, corner)] = os.path.join(arguments.handoff, "feq_%s_%s.lib" % (mode, corner))
    for override in arguments.view:
        key, path = override.split("=", 1)
        views[key] = path

    # Write the wrapper netlist and the constraints of each mode
    wrapper = os.path.join(arguments.work, "feq_view.v")
    if not os.path.exists(netlist) or not write_wrapper(netlist, wrapper):
        check.item("netlist", "missing or without ports: %s" % netlist, "present", False)
        check.finish()
    jobs = []
    for mode in sorted(set(arc[0] for arc in ARCS)):
        views_sdc = os.path.join(arguments.views_sdc, "views_%s.sdc" % mode)
        if not os.path.exists(views_sdc):
            check.item("constraints %s" % mode, "missing: %s" % views_sdc, "present", False)
            continue
        clocks = {}
        for line in open(views_sdc):
            match = re.match(r"create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]", line)
            if match:
                clocks[match.group(1)] = match.group(2)
        ports = []
        for arc_mode, port, meaning in ARCS:
            if arc_mode != mode:
                continue
            clock = re.search(r"(clk_dsp|pclk|scan_clk)", meaning).group(1)
            if clock not in clocks:
                check.item("clock %s in %s" % (clock, mode), "missing", "present", False)
                continue
            direction = "input" if "input" in meaning else "output"
            ports.append((port, clock, direction))
        flat_sdc = os.path.join(arguments.work, "flat_%s.sdc" % mode)
        view_sdc = os.path.join(arguments.work, "view_%s.sdc" % mode)
        commands = [line.rstrip("\n") for line in open(views_sdc)]
        flat = [command for command in commands if not re.match(r"\s*set_(input|output)_delay ", command)]
        pattern = "|".join(map(re.escape, clocks))
        view = [command for command in commands
                if re.match(r"create_clock .*\[get_ports ", command)
                or re.match(r"set_clock_uncertainty .* (%s)$" % pattern, command)
                or re.match(r"set_propagated_clock \[get_clocks \{(%s)\}\]" % pattern, command)
                or re.match(r"set_timing_derate [^\[]*$", command)
                or re.match(r"set_load .*\[get_ports \{(%s)\}\]" % "|".join(re.escape(port[0]) for port in ports),
                            command)]
        with open(flat_sdc, "w") as out:
            out.write("\n".join(flat + ports_delays(ports)) + "\n")
        with open(view_sdc, "w") as out:
            out.write("# The view holds the clock trees and its checks hold their derates, so only the clocks, loads and\n")
            out.write("# the OCV derate, which the view's delay arcs take as any cell's do, are set\n")
            out.write("\n".join(view + ports_delays(ports)) + "\n")
        names = [port[0] for port in ports]
        for corner, kit, libraries in arguments.corner:
            spef = os.path.join(arguments.handoff, "feq_%s.spef" % corner)
            view = views["%s_%s" % (mode, corner)]
            missing = [path for path in [spef, view] + libraries.split() if not os.path.exists(path)]
            if missing:
                check.item("views %s %s" % (mode, corner), "missing: %s" % " ".join(missing), "present", False)
                continue
            jobs.append(("flat_%s_%s" % (mode, corner), libraries.split(), netlist, "feq", flat_sdc, spef, names,
                         arguments.work))
            jobs.append(("view_%s_%s" % (mode, corner), libraries.split() + [view], wrapper, "feq_view", view_sdc,
                         None, names, arguments.work))

    # Time the flat netlist and each view
    print("Timing %d sessions, %d at a time" % (len(jobs), arguments.threads), flush=True)
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = dict(pool.map(run_session, jobs))

    # Compare the slack of each arc
    rows = []
    for corner, kit, libraries in arguments.corner:
        for mode, port, meaning in ARCS:
            key = "%s_%s" % (mode, corner)
            if "flat_" + key not in results or "view_" + key not in results:
                continue
            for side in ("flat_", "view_"):
                problems = results[side + key][1]
                if problems:
                    check.item("%s session %s" % (side.rstrip("_"), key), "; ".join(problems[:3]), "clean", False)
                    results[side + key] = ({}, [])
            for kind in ("setup", "hold"):
                flat = results["flat_" + key][0].get((port, kind))
                view = results["view_" + key][0].get((port, kind))
                name = "%s %s %s %s" % (mode, corner, port, kind)
                if flat is None or view is None:
                    check.item(name, "flat %s, view %s" % (flat, view), "both timed", False)
                    rows.append([mode, corner, port, kind, str(flat), str(view), "", "FAIL"])
                    continue
                difference = view - flat
                passed = abs(difference) <= arguments.tolerance_ps
                check.item(name, "%+.1f ps from the flat netlist" % difference,
                           "within %.1f ps" % arguments.tolerance_ps, passed)
                rows.append([mode, corner, port, kind, "%+.1f" % flat, "%+.1f" % view, "%+.1f" % difference,
                             "PASS" if passed else "FAIL"])

    check.table("Slack in ps with the port timed at 0 ps from its clock, flat netlist against the view "
                "(tolerance %.1f ps)" % arguments.tolerance_ps,
                ["mode", "corner", "port", "kind", "flat", "view", "difference", "verdict"], rows)
    check.finish()


if __name__ == "__main__":
    main()
