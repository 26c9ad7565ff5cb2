#!/usr/bin/env python3
"""Routed or placed timing at a speed grade, by group of paths"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = {"SS": "setup", "FF": "hold"}
CONVERTER_REGISTERS = 80

PATH_FIELDS = ("check", "slack", "path_group", "launch_clock", "capture_clock", "startpoint", "endpoint",
               "relation", "launch_latency", "capture_latency", "crpr", "start_delay", "cell", "wire",
               "hold_cells", "margin", "uncertainty", "stages", "distance", "x_start", "x_end", "main")
NUMBERS = ("slack", "relation", "launch_latency", "capture_latency", "crpr", "start_delay", "cell", "wire",
           "hold_cells", "margin", "uncertainty", "distance", "x_start", "x_end")
PATH_KINDS = ("endpoint", "converter", "bus", "swapped")

# Groups by mode, first match wins; a rule names an endpoint or startpoint pattern, a launch or capture clock
RULES = [
    ("func", "APB crossings, pclk and clk_est", {"launch": "pclk", "capture": "clk_est"}),
    ("func", "APB crossings, pclk and clk_est", {"launch": "clk_est", "capture": "pclk"}),
    ("func", "scan hops (SI pins, func)", {"end": r"/SI$"}),
    ("func", "scan hops (SI pins, func)", {"end": r"^scan_lockup_"}),
    ("func", "scan hops (SI pins, func)", {"end": r"^scan_out\["}),
    ("func", "scan hops (SI pins, func)", {"start": r"^scan_in\["}),
    ("func", "clk_dsp to clk_est", {"launch": "clk_dsp", "capture": "clk_est"}),
    ("func", "clk_est to clk_dsp", {"launch": "clk_est", "capture": "clk_dsp"}),
    ("func", "converter inputs", {"start": r"^conv_[ab]_data\["}),
    ("func", "converter inputs", {"end": r"^u_fir_[ab]\.sample\["}),
    ("func", "output stage (chan_data to pins)", {"end": r"^chan_[ab]_(data\[|swap$)"}),
    ("func", "FIR to bus_data and chan_data", {"end": r"^u_fir_[ab]\.(bus|chan)_"}),
    ("func", "FIR adder trees", {"end": r"^u_fir_[ab]\."}),
    ("func", "averager read-modify-write", {"start": r"^u_avg_[ab]\.u_ram/", "end": r"^u_avg_[ab]\.u_ram/"}),
    ("func", "snapshot writes", {"end": r"^u_snap_[ab][01]\.", "capture": "clk_dsp"}),
    ("func", "snapshot writes", {"end": r"^u_snapshot\."}),
    ("func", "FFT and its store", {"end": r"^(u_fft[._]|u_snap_[ab][01]\.)"}),
    ("func", "averager, other paths", {"end": r"^u_avg(\.|_[ab]\.)"}),
    ("func", "adaptation engine", {"end": r"^u_adapt[._]"}),
    ("func", "APB on pclk", {"launch": "pclk"}),
    ("func", "APB on pclk", {"capture": "pclk"}),
    ("func", "register file on clk_est", {"end": r"^u_apb\."}),
    ("func", "clip counters", {"end": r"^u_clip_[ab]\."}),
    ("func", "tap banks", {"end": r"^u_taps_[ab]\."}),
    ("func", "estimation control", {"end": r"^u_est_ctrl\."}),
    ("func", "clock head and resets", {"end": r"^u_clocks\."}),
    ("shift", "scan shift", {"end": r"/SI$"}),
    ("shift", "scan shift", {"end": r"^scan_lockup_"}),
    ("shift", "scan shift", {"end": r"^scan_out\["}),
    ("shift", "scan shift", {"start": r"^scan_in\["}),
    ("shift", "shift, capture and ports", {}),
]
OTHER = "other"

# Groups that --group adds ahead of the rules
EXTRA = []


class ReportError(Exception):
    pass


def group_names(mode, extra):
    names = [name for rule_mode, name, _ in extra + RULES if rule_mode == mode]
    return list(dict.fromkeys(names)) + [OTHER]


def classify(mode, path, extra):
    for rule_mode, name, rule in extra + RULES:
        if rule_mode != mode:
            continue
        if "start" in rule and not re.search(rule["start"], path["startpoint"]):
            continue
        if "end" in rule and not re.search(rule["end"], path["endpoint"]):
            continue
        if "launch" in rule and path["launch_clock"] != rule["launch"]:
            continue
        if "capture" in rule and path["capture_clock"] != rule["capture"]:
            continue
        return name
    return OTHER


def run_session(options, period, mode, corner, folder):
    stem = os.path.join(folder, f"{mode}.{corner}")
    for suffix in (".tsv", ".paths.txt"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    env = dict(os.environ, FEQ_MODE=mode, FEQ_CORNER=corner, FEQ_DSP_PERIOD_PS=str(period),
               FEQ_THREADS=str(options.threads), FEQ_LIBS=options.libs[corner], FEQ_ODB=options.odb,
               FEQ_SPEF=options.spef, FEQ_SDC=options.sdc_pattern.replace("MODE", mode),
               FEQ_REPORT=stem + ".tsv", FEQ_PATHS=stem + ".paths.txt",
               SIGNOFF_MODE=mode, SIGNOFF_ROLE=CORNERS[corner], SIGNOFF_CORNER=corner)
    if mode == "func":
        env["FEQ_SWAP_LIST"] = os.path.join(folder, "func.SS.swap.txt")
    command = shlex.split(options.command) + ["-no_splash", "-exit", options.script]
    with open(stem + ".log", "w") as handle:
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    print(f"  {period} ps, {mode} at {corner}: {'done' if code == 0 else 'FAILED, see ' + stem + '.log'}",
          flush=True)
    return code


def read_session(path, mode, corner, period):
    """Every line of one session's report, each of a known kind, with the closing counts."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    lines = [line.rstrip("\n").split("\t") for line in open(path)]
    if not lines or lines[0][0] != "session":
        raise ReportError(f"{path} does not begin with its session line")
    if lines[0][1:4] != [mode, corner, str(period)]:
        raise ReportError(f"{path} is of {' '.join(lines[0][1:4])}, not {mode} {corner} {period}")
    if lines[-1][0] != "end":
        raise ReportError(f"{path} is cut off: no closing line after {len(lines)} lines")
    session = {"database": lines[0][4], "paths": {kind: [] for kind in PATH_KINDS}, "swap": [], "share": None}
    counts = {}
    for number, fields in enumerate(lines[1:-1], start=2):
        kind = fields[0]
        counts[kind] = counts.get(kind, 0) + 1
        try:
            if kind in PATH_KINDS and len(fields) == len(PATH_FIELDS) + 1:
                path_line = dict(zip(PATH_FIELDS, fields[1:]))
                for name in NUMBERS:
                    path_line[name] = float(path_line[name])
                path_line["stages"] = int(path_line["stages"])
                session["paths"][kind].append(path_line)
            elif kind == "swap" and len(fields) == 7:
                session["swap"].append([int(fields[1]), int(fields[2]), int(fields[3]), float(fields[4]),
                                        float(fields[5]), int(fields[6])])
            elif kind == "share" and len(fields) == 5:
                session["share"] = [int(value) for value in fields[1:]]
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path} line {number} is not understood: {' '.join(fields)[:120]}")
    closing = lines[-1][1:]
    if len(closing) % 2:
        raise ReportError(f"{path} has a closing line that is not understood: {' '.join(lines[-1])}")
    declared = {closing[index]: int(closing[index + 1]) for index in range(0, len(closing), 2)}
    if declared != counts:
        raise ReportError(f"{path} is cut off or mixed: it declares {declared}, holds {counts}")
    return session


def worst_by_endpoint(paths):
    """The worst path of each endpoint, since an endpoint can lie in two path groups."""
    found = {}
    for path in paths:
        if path["endpoint"] not in found or path["slack"] < found[path["endpoint"]]["slack"]:
            found[path["endpoint"]] = path
    return sorted(found.values(), key=lambda path: path["slack"])


def summarize(paths):
    failing = [path["slack"] for path in paths if path["slack"] < 0]
    return {"endpoints": len(paths), "wns": min((path["slack"] for path in paths), default=None),
            "tns": sum(failing), "failing": len(failing), "worst": paths[0] if paths else None}


def grade_results(folder, period, extra):
    """Group the sessions of one period: setup at SS and hold at FF, both modes, and the SLVT trial."""
    sessions = {(mode, corner): read_session(os.path.join(folder, f"{mode}.{corner}.tsv"), mode, corner, period)
                for mode in MODES for corner in CHECKS}
    results = {"sessions": sessions, "groups": {}, "errors": []}
    for mode in MODES:
        names = group_names(mode, extra)
        for corner, check in CHECKS.items():
            for kind in ("endpoint", "swapped"):
                paths = worst_by_endpoint(sessions[(mode, corner)]["paths"][kind])
                if kind == "swapped" and not paths:
                    continue
                members = {name: [] for name in names}
                for path in paths:
                    members[classify(mode, path, extra)].append(path)
                for name in names:
                    results["groups"][(mode, check, kind, name)] = summarize(members[name])
                if kind == "endpoint":
                    results["groups"][(mode, check, kind, "all")] = summarize(paths)
                    left = [path for path in members[OTHER] if path["slack"] < 0]
                    if left:
                        results["errors"].append(f"{len(left)} failing {check} endpoints of {mode} in no group, "
                                                 f"first {left[0]['endpoint']}")
        for name in names[:-1]:
            if all(results["groups"][(mode, check, "endpoint", name)]["endpoints"] == 0 for check in CHECKS.values()):
                results["errors"].append(f"group '{name}' of {mode} has no endpoint")
    if not sessions[("func", "SS")]["swap"] or sessions[("func", "SS")]["share"] is None:
        results["errors"].append("the SLVT trial left no rounds or share in func at SS")
    elif sessions[("func", "SS")]["swap"][-1][1]:
        results["errors"].append("the SLVT trial stopped while its last round still swapped cells")
    if not sessions[("func", "FF")]["paths"]["swapped"]:
        results["errors"].append("the SLVT trial left no hold at FF")
    return results


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def group_table(results, mode, period):
    lines = [f"Groups of {mode} at {period} ps: setup at SS, hold at FF (ps)",
             f"  {'group':34} {'ends':>6} {'setup WNS':>10} {'TNS':>10} {'fail':>6} {'ends':>6} "
             f"{'hold WNS':>9} {'TNS':>8} {'fail':>5}"]
    for name in group_names(mode, EXTRA) + ["all"]:
        setup = results["groups"][(mode, "setup", "endpoint", name)]
        hold = results["groups"][(mode, "hold", "endpoint", name)]
        lines.append(f"  {name:34} {setup['endpoints']:6d} {figure(setup['wns']):>10} {setup['tns']:10.1f} "
                     f"{setup['failing']:6d} {hold['endpoints']:6d} {figure(hold['wns']):>9} {hold['tns']:8.1f} "
                     f"{hold['failing']:5d}")
    return lines


def comparison_table(all_results, periods):
    grade, reference = periods[0], periods[1:]
    heads = " ".join(f"{str(period) + ' WNS':>9}" for period in reference)
    lines = [f"Setup at SS and hold at FF at {grade} ps against {', '.join(map(str, reference))} ps (ps)",
             f"  {'mode':5} {'group':34} {heads} {str(grade) + ' WNS':>9} {'TNS':>9} {'fail':>5} "
             f"{'hold WNS':>9} {'fail':>5}"]
    for mode in MODES:
        for name in group_names(mode, EXTRA) + ["all"]:
            old = " ".join(f"{figure(all_results[period]['groups'][(mode, 'setup', 'endpoint', name)]['wns']):>9}"
                           for period in reference)
            setup = all_results[grade]["groups"][(mode, "setup", "endpoint", name)]
            hold = all_results[grade]["groups"][(mode, "hold", "endpoint", name)]
            lines.append(f"  {mode:5} {name:34} {old} {figure(setup['wns']):>9} {setup['tns']:9.1f} "
                         f"{setup['failing']:5d} {figure(hold['wns']):>9} {hold['failing']:5d}")
    return lines


def path_lines(paths, mode, heading, extra):
    lines = [heading,
             f"  {'slack':>7} {'launch':>6} {'capture':>7} {'skew':>6} {'crpr':>5} {'start':>6} {'cells':>7} "
             f"{'wires':>6} {'check':>6} {'unc':>4} {'stages':>6} {'dx um':>6}  group; startpoint > endpoint; main cells"]
    for path in paths:
        skew = path["capture_latency"] - path["launch_latency"]
        lines.append(f"  {path['slack']:7.1f} {path['launch_latency']:6.1f} {path['capture_latency']:7.1f} {skew:6.1f} "
                     f"{path['crpr']:5.1f} {path['start_delay']:6.1f} {path['cell']:7.1f} {path['wire']:6.1f} "
                     f"{path['margin']:6.1f} {path['uncertainty']:4.0f} {path['stages']:6d} "
                     f"{abs(path['x_end'] - path['x_start']):6.1f}  {classify(mode, path, extra)}; "
                     f"{path['startpoint']} > {path['endpoint']}; {path['main']}")
    return lines


def converter_lines(results, period):
    setup = {path["endpoint"]: path for path in worst_by_endpoint(results["sessions"][("func", "SS")]["paths"]["converter"])}
    hold = {path["endpoint"]: path for path in worst_by_endpoint(results["sessions"][("func", "FF")]["paths"]["converter"])}
    if len(setup) != CONVERTER_REGISTERS or set(setup) != set(hold):
        raise ReportError(f"converter window at {period} ps: {len(setup)} registers timed for setup and {len(hold)} "
                          f"for hold, {CONVERTER_REGISTERS} expected in both")
    rows = sorted(((setup[name]["slack"], hold[name]["slack"], setup[name]["slack"] + hold[name]["slack"],
                    setup[name]["hold_cells"], hold[name]["hold_cells"], setup[name]["capture_latency"],
                    hold[name]["capture_latency"], setup[name]["startpoint"], name) for name in setup))
    setups = [row[0] for row in rows]
    holds = [row[1] for row in rows]
    windows = [row[2] for row in rows]
    lines = [f"Converter input window at {period} ps: setup at SS against hold at FF, {len(rows)} registers (ps)",
             f"  setup at SS: worst {min(setups):.1f}, best {max(setups):.1f}, spread {max(setups) - min(setups):.1f}, "
             f"{sum(1 for value in setups if value < 0)} failing",
             f"  hold at FF:  worst {min(holds):.1f}, best {max(holds):.1f}, spread {max(holds) - min(holds):.1f}, "
             f"{sum(1 for value in holds if value < 0)} failing",
             f"  window (setup + hold): worst {min(windows):.1f}, best {max(windows):.1f}",
             f"  delay cells on the path: {min(row[3] for row in rows):.0f} to {max(row[3] for row in rows):.0f} at SS, "
             f"{min(row[4] for row in rows):.0f} to {max(row[4] for row in rows):.0f} at FF",
             f"  capture latency: {min(row[5] for row in rows):.1f} to {max(row[5] for row in rows):.1f} at SS, "
             f"{min(row[6] for row in rows):.1f} to {max(row[6] for row in rows):.1f} at FF",
             f"  {'setup SS':>8} {'hold FF':>8} {'window':>7} {'delay SS':>8} {'delay FF':>8}  input > register (worst six by setup)"]
    for row in rows[:6]:
        lines.append(f"  {row[0]:8.1f} {row[1]:8.1f} {row[2]:7.1f} {row[3]:8.1f} {row[4]:8.1f}  {row[7]} > {row[8]}")
    return lines


def bus_lines(all_results, periods):
    lines = ["East-west bus from bus_data and bus_marker to chan_data and chan_swap (ps)",
             f"  {'period':>6} {'ends':>5} {'setup WNS':>9} {'fail':>5} {'cells':>6} {'wires':>6} {'dx um':>6} "
             f"{'hold WNS':>9} {'fail':>5}  worst setup path"]
    for period in periods:
        sessions = all_results[period]["sessions"]
        setup = worst_by_endpoint(sessions[("func", "SS")]["paths"]["bus"])
        hold = worst_by_endpoint(sessions[("func", "FF")]["paths"]["bus"])
        if not setup or not hold:
            raise ReportError(f"no path from the bus registers at {period} ps")
        worst = setup[0]
        lines.append(f"  {period:6d} {len(setup):5d} {worst['slack']:9.1f} {summarize(setup)['failing']:5d} "
                     f"{worst['cell']:6.1f} {worst['wire']:6.1f} {abs(worst['x_end'] - worst['x_start']):6.1f} "
                     f"{hold[0]['slack']:9.1f} {summarize(hold)['failing']:5d}  "
                     f"{worst['startpoint']} > {worst['endpoint']}")
    return lines


def slvt_lines(results, period):
    slow = results["sessions"][("func", "SS")]
    cells, before, after, swapped = slow["share"]
    lines = [f"SLVT trial at {period} ps, func: cells on failing setup paths at SS swapped to their SLVT twins, "
             f"in the session only",
             f"  {'round':>5} {'swapped':>8} {'in all':>7} {'WNS':>8} {'TNS':>9} {'failing':>8}"]
    for row in slow["swap"]:
        lines.append(f"  {row[0]:5d} {row[1]:8d} {row[2]:7d} {row[3]:8.1f} {row[4]:9.1f} {row[5]:8d}")
    lines.append(f"  SLVT share: {100.0 * before / cells:.2f}% ({before} of {cells} cells) before, "
                 f"{100.0 * after / cells:.2f}% ({after}) after {swapped} swaps, against the limit of 35%")
    lines.append(f"  {'group':34} {'setup WNS':>9} {'after':>8} {'fail':>5} {'after':>6} {'hold WNS':>9} {'after':>8} "
                 f"{'fail':>5}")
    for name in group_names("func", EXTRA) + ["all"]:
        setup = results["groups"][("func", "setup", "endpoint", name)]
        hold = results["groups"][("func", "hold", "endpoint", name)]
        setup_after = results["groups"].get(("func", "setup", "swapped", name), summarize([]))
        hold_after = results["groups"].get(("func", "hold", "swapped", name), summarize([]))
        if name == "all":
            setup_after = summarize(worst_by_endpoint(slow["paths"]["swapped"]))
            hold_after = summarize(worst_by_endpoint(results["sessions"][("func", "FF")]["paths"]["swapped"]))
        lines.append(f"  {name:34} {figure(setup['wns']):>9} {figure(setup_after['wns']):>8} {setup['failing']:5d} "
                     f"{setup_after['failing']:6d} {figure(hold['wns']):>9} {figure(hold_after['wns']):>8} "
                     f"{hold_after['failing']:5d}")
    return lines


def reference_lines(report, results, period):
    """The worst setup at SS and hold at FF of the flow's routed report, against this report's at the same period."""
    if not os.path.exists(report):
        raise ReportError(f"the flow's routed report {report} is missing")
    flow = {}
    for line in open(report):
        found = re.match(r"^  (func|shift) +(SS|FF) +(setup|hold) +(-?\d+\.\d)$", line.rstrip())
        if found:
            flow[(found.group(1), found.group(2), found.group(3))] = float(found.group(4))
    lines = [f"Against the flow's routed report at {period} ps ({report})",
             f"  {'mode':5} {'check':6} {'flow':>8} {'here':>8}"]
    for mode in MODES:
        for corner, check in CHECKS.items():
            if (mode, corner, check) not in flow:
                raise ReportError(f"{report} gives no worst {check} of {mode} at {corner}")
            clocks = [path for path in worst_by_endpoint(results["sessions"][(mode, corner)]["paths"]["endpoint"])
                      if path["path_group"] == path["capture_clock"]]
            here = clocks[0]["slack"]
            lines.append(f"  {mode:5} {check:6} {flow[(mode, corner, check)]:8.1f} {here:8.1f}")
            if abs(here - flow[(mode, corner, check)]) > 0.06:
                results["errors"].append(f"worst {check} of {mode} at {period} ps is {here:.2f} ps here and "
                                         f"{flow[(mode, corner, check)]:.1f} ps in the flow's report")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="", help="the routed database's parasitics; without it the database "
                        "is a placed one, timed with ideal clocks and placement parasitics")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", help="the router's command line")
    parser.add_argument("--script", default="flow/grade_timing.tcl")
    parser.add_argument("--sdc-pattern", default="constraints/feq_MODE.sdc")
    parser.add_argument("--corner", nargs=2, action="append", default=[], metavar=("CORNER", "LIBRARIES"))
    parser.add_argument("--periods", nargs="+", type=int, required=True,
                        help="clk_dsp periods in ps, the grade first, then those to compare it with")
    parser.add_argument("--reference-report", help="the flow's routed report, at the reference period")
    parser.add_argument("--reference-period", type=int, help="the period of the flow's report, the last when not given")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=ENDPOINT",
                        help="a group of func endpoints ahead of the others, for a closer look")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the sessions already in --out, run none")
    options = parser.parse_args()
    options.libs = dict(options.corner)
    reference_period = options.reference_period or options.periods[-1]
    if reference_period not in options.periods:
        sys.exit(f"FAIL the reference period {reference_period} ps is not among the periods timed")
    for text in options.group:
        name, _, pattern = text.partition("=")
        EXTRA.append(("func", name, {"end": pattern}))

    # Time each period's modes at SS, then at FF, which takes the SS trial's cells
    failed = []
    if not options.reuse:
        for path in (options.odb, options.spef):
            if path and not os.path.exists(path):
                sys.exit(f"FAIL {path} is missing")
        if not options.command or set(options.libs) != set(CORNERS):
            sys.exit("FAIL the router's command and the libraries of SS and FF are needed to run sessions")
        print(f"Timing {options.odb} with {options.spef or 'placement parasitics'} at {', '.join(map(str, options.periods))} ps", flush=True)
        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            for period in options.periods:
                folder = os.path.join(options.out, str(period))
                os.makedirs(folder, exist_ok=True)
                for corner in CHECKS:
                    codes = list(pool.map(lambda mode: run_session(options, period, mode, corner, folder), MODES))
                    failed += [f"session {mode} at {corner}, {period} ps" for mode, code in zip(MODES, codes) if code]

    # Read and group every session
    print("Reading the sessions", flush=True)
    all_results = {}
    errors = list(failed)
    for period in options.periods:
        try:
            all_results[period] = grade_results(os.path.join(options.out, str(period)), period, EXTRA)
        except ReportError as error:
            errors.append(str(error))
    lines = []
    if len(all_results) == len(options.periods):
        grade = options.periods[0]
        database = all_results[grade]["sessions"][("func", "SS")]["database"]
        stage = "Routed" if options.spef else "Placed"
        lines.append(f"{stage} timing of {database} at clk_dsp {grade} ps "
                     f"(clk_est {2 * grade} ps), each mode and corner in a session of its own")
        try:
            for period in options.periods:
                for mode in MODES:
                    lines += [""] + group_table(all_results[period], mode, period)
            if len(options.periods) > 1:
                lines += [""] + comparison_table(all_results, options.periods)
            setup = worst_by_endpoint(all_results[grade]["sessions"][("func", "SS")]["paths"]["endpoint"])
            lines += [""] + path_lines(setup[:10], "func", f"Ten worst setup paths at SS, func, {grade} ps", EXTRA)
            worst = [all_results[grade]["groups"][("func", "setup", "endpoint", name)]["worst"]
                     for name in group_names("func", EXTRA)]
            worst = sorted((path for path in worst if path is not None and path["slack"] < 0),
                           key=lambda path: path["slack"])
            lines += [""] + path_lines(worst, "func", f"Worst failing setup path of each group at SS, func, {grade} ps",
                                       EXTRA)
            lines += [""] + bus_lines(all_results, options.periods)
            for period in options.periods:
                lines += [""] + converter_lines(all_results[period], period)
            for period in options.periods:
                lines += [""] + slvt_lines(all_results[period], period)
            if options.reference_report:
                lines += [""] + reference_lines(options.reference_report, all_results[reference_period],
                                                reference_period)
        except ReportError as error:
            errors.append(str(error))
        for period in options.periods:
            errors += all_results[period]["errors"]

    # Write the tables and the verdict
    for error in errors:
        lines.append(f"FAIL {error}")
    text = "\n".join(lines) + "\n"
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "grade.txt"), "w") as handle:
        handle.write(text)
    print(text)
    if errors:
        sys.exit(f"FAIL {len(errors)} problems in the grade timing")
    print(f"Grade timing written to {os.path.join(options.out, 'grade.txt')}")


if __name__ == "__main__":
    main()
