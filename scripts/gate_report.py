#!/usr/bin/env python3
"""Macro clock pins and their gates on a routed database"""

import argparse
import json
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = {"SS": "slow", "FF": "fast"}
DOMAINS = ("clk_dsp", "clk_est", "pclk")
PINS = [(f"u_snap_{macro}.u_ram/{pin}", gate)
        for macro in ("a0", "a1", "b0", "b1")
        for pin, gate in (("wclk", f"u_snap_{macro}.u_write_cg.u_icg"), ("rclk", f"u_snap_{macro}.u_read_cg.u_icg"))]
PINS += [(f"u_avg_{name}.u_ram/clk", f"u_avg_{name}.u_cg.u_icg") for name in ("a", "b")]
PINS += [(f"u_fft_ram{store}.u_ram/clk", None) for store in (0, 1)]
GATES = [gate for _, gate in PINS if gate]
FIELDS = {"register": 6, "macro": 7, "input_hold": 5, "gate": 10, "pair": 5}


class ReportError(Exception):
    pass


def run_session(options, corner):
    stem = os.path.join(options.out, corner)
    if os.path.exists(stem + ".tsv"):
        os.remove(stem + ".tsv")
    env = dict(os.environ, FEQ_CORNER=corner, FEQ_THREADS=str(options.threads), FEQ_LIBS=options.libs[corner],
               FEQ_ODB=options.odb, FEQ_SPEF=options.spef, FEQ_SDC=options.sdc, FEQ_REPORT=stem + ".tsv",
               SIGNOFF_MODE="func", SIGNOFF_ROLE=CORNERS[corner], SIGNOFF_CORNER=corner)
    command = shlex.split(options.command) + ["-no_splash", "-exit", options.script]
    with open(stem + ".log", "w") as handle:
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    print(f"  {corner}: {'done' if code == 0 else 'FAILED, see ' + stem + '.log'}", flush=True)
    return code


def read_session(path, corner):
    """Every line of one session, each of a known kind, with the closing counts."""
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    lines = [line.rstrip("\n").split("\t") for line in open(path)]
    if not lines or lines[0][0] != "session" or len(lines[0]) != 4:
        raise ReportError(f"{path} does not begin with its session line")
    if lines[0][1] != corner:
        raise ReportError(f"{path} is of {lines[0][1]}, not {corner}")
    if lines[-1][0] != "end":
        raise ReportError(f"{path} is cut off: no closing line after {len(lines)} lines")
    session = {"database": lines[0][2], "registers": [], "macros": {}, "holds": {}, "gates": {}, "pairs": []}
    counts = {}
    for number, fields in enumerate(lines[1:-1], start=2):
        kind = fields[0]
        counts[kind] = counts.get(kind, 0) + 1
        try:
            if kind == "macro" and len(fields) == 3:
                raise ReportError(f"{path}: macro clock pin {fields[1]}: {fields[2]}")
            if kind == "input_hold" and len(fields) == 3 and fields[2] == "none":
                session["holds"][fields[1]] = None
                continue
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise ValueError
            if kind == "register":
                _, pin, clock, root, early, late = fields
                session["registers"].append({"pin": pin, "clock": clock, "root": root,
                                             "late": float(late), "mid": (float(early) + float(late)) / 2})
            elif kind == "macro":
                _, pin, clock, root, gate, early, late = fields
                session["macros"][pin] = {"clock": clock, "root": root, "gate": gate, "late": float(late),
                                          "mid": (float(early) + float(late)) / 2}
            elif kind == "input_hold":
                session["holds"][fields[1]] = {"slack": float(fields[2]), "start": fields[3], "end": fields[4]}
            elif kind == "gate":
                _, name, clock, root, early, late, setup, setup_start, hold, hold_start = fields
                session["gates"][name] = {
                    "clock": clock, "root": root,
                    "mid": None if early == "-" else (float(early) + float(late)) / 2,
                    "setup": None if setup == "none" else float(setup), "setup_start": setup_start,
                    "hold": None if hold == "none" else float(hold), "hold_start": hold_start}
            elif kind == "pair":
                session["pairs"].append(tuple(fields[1:]))
        except ValueError:
            raise ReportError(f"{path} line {number} is not understood: {' '.join(fields)[:120]}")
    closing = lines[-1][1:]
    if len(closing) % 2:
        raise ReportError(f"{path} has a closing line that is not understood: {' '.join(lines[-1])}")
    declared = {closing[index]: int(closing[index + 1]) for index in range(0, len(closing), 2)}
    if declared != counts:
        raise ReportError(f"{path} is cut off or mixed: it declares {declared}, holds {counts}")
    return session


def figures(session, corner, errors):
    """Arrival, lead and hold of each macro pin, each gate, and the domains and the crossing, at one corner."""
    trees = {}
    for register in session["registers"]:
        trees.setdefault((register["root"], register["clock"]), []).append(register["mid"])
    result = {"pins": {}, "gates": {}, "domains": {}, "crossing": None}
    for pin, _ in PINS:
        macro = session["macros"].get(pin)
        if macro is None:
            errors.append(f"{pin} has no clock arrival at {corner}")
            continue
        tree = trees.get((macro["root"], macro["clock"]))
        if not tree:
            errors.append(f"{pin} at {corner}: no register on its tree at {macro['root']}")
            continue
        mean = sum(tree) / len(tree)
        hold = session["holds"].get(pin)
        if pin not in session["holds"] or (hold is None and corner == "FF"):
            errors.append(f"{pin} at {corner}: no hold path at the inputs that it captures")
        result["pins"][pin] = {"gate": macro["gate"], "root": macro["root"], "clock": macro["clock"],
                               "arrival": macro["mid"], "lead": mean - macro["mid"], "registers": len(tree),
                               "hold": hold}
    for name, gate in session["gates"].items():
        result["gates"][name] = gate
    for gate_name in GATES:
        gate = session["gates"].get(gate_name)
        if gate is None:
            continue
        check, value = ("setup", gate["setup"]) if corner == "SS" else ("hold", gate["hold"])
        if value is None:
            errors.append(f"{gate_name} at {corner}: its enable has no {check} path")
    members = {domain: [] for domain in DOMAINS}
    for register in session["registers"]:
        if register["clock"] in members:
            members[register["clock"]].append(register)
    for macro in session["macros"].values():
        if macro["clock"] in members:
            members[macro["clock"]].append(macro)
    for domain in DOMAINS:
        if not members[domain]:
            errors.append(f"{domain} has no clock pins at {corner}")
            continue
        registers = [pin["mid"] for pin in members[domain] if "pin" in pin]
        latest = max(members[domain], key=lambda pin: pin["late"])
        result["domains"][domain] = {
            "pins": len(members[domain]), "insertion": latest["late"],
            "skew": max(pin["mid"] for pin in members[domain]) - min(pin["mid"] for pin in members[domain]),
            "mean": sum(registers) / len(registers) if registers else None}

    # Skew between the two ends of each crossing pair, clock gates aside, as the clock check takes it
    arrival = {}
    for register in session["registers"]:
        arrival[(register["pin"].rsplit("/", 1)[0], register["clock"])] = register["mid"]
    for pin, macro in session["macros"].items():
        arrival[(pin.rsplit("/", 1)[0], macro["clock"])] = macro["mid"]
    gates = set(session["gates"])
    worst = None
    counted = 0
    for from_clock, start, to_clock, end in session["pairs"]:
        if start in gates or end in gates or (start, from_clock) not in arrival or (end, to_clock) not in arrival:
            continue
        counted += 1
        skew = arrival[(end, to_clock)] - arrival[(start, from_clock)]
        if worst is None or abs(skew) > abs(worst[0]):
            worst = (skew, start, end)
    if worst is None:
        errors.append(f"no crossing pair between clk_dsp and clk_est at {corner}")
    else:
        result["crossing"] = {"skew": worst[0], "pairs": counted, "start": worst[1], "end": worst[2]}
    return result


def value(number, digits=1, signed=False):
    if number is None:
        return "-"
    return f"{number:+.{digits}f}" if signed else f"{number:.{digits}f}"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["", title]
    for row in [header] + rows:
        lines.append("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return lines


def summary(results):
    """The figures that a later run is compared with, by name."""
    flat = {}
    for corner, result in results.items():
        for pin, entry in result["pins"].items():
            flat[f"{pin} arrival {corner}"] = entry["arrival"]
            flat[f"{pin} lead {corner}"] = entry["lead"]
            if corner == "FF" and entry["hold"]:
                flat[f"{pin} input hold FF"] = entry["hold"]["slack"]
        for domain, entry in result["domains"].items():
            flat[f"{domain} insertion {corner}"] = entry["insertion"]
            flat[f"{domain} skew {corner}"] = entry["skew"]
        if result["crossing"]:
            flat[f"crossing skew {corner}"] = abs(result["crossing"]["skew"])
        means = [result["domains"].get(domain, {}).get("mean") for domain in ("clk_dsp", "clk_est")]
        if None not in means:
            flat[f"clk_est after clk_dsp {corner}"] = means[1] - means[0]
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", help="the router's command line")
    parser.add_argument("--script", default="scripts/gate_timing.tcl")
    parser.add_argument("--sdc", default="constraints/feq_func.sdc")
    parser.add_argument("--corner", nargs=2, action="append", default=[], metavar=("CORNER", "LIBRARIES"))
    parser.add_argument("--before", help="the gates.json of an earlier run, to compare with")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--reuse", action="store_true", help="read the sessions already in --out, run none")
    options = parser.parse_args()
    options.libs = dict(options.corner)
    os.makedirs(options.out, exist_ok=True)

    # Time each corner in a session of its own
    errors = []
    if not options.reuse:
        for path in (options.odb, options.spef):
            if not os.path.exists(path):
                sys.exit(f"FAIL {path} is missing")
        if not options.command or set(options.libs) != set(CORNERS):
            sys.exit("FAIL the router's command and the libraries of SS and FF are needed to run sessions")
        print(f"Timing the macro clock pins of {options.odb} with {options.spef}", flush=True)
        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            codes = list(pool.map(lambda corner: run_session(options, corner), CORNERS))
        errors += [f"session at {corner} failed" for corner, code in zip(CORNERS, codes) if code]

    # Read both sessions
    print("Reading the sessions", flush=True)
    results = {}
    database = None
    for corner in CORNERS:
        try:
            session = read_session(os.path.join(options.out, f"{corner}.tsv"), corner)
            database = session["database"]
            results[corner] = figures(session, corner, errors)
        except ReportError as error:
            errors.append(str(error))

    lines = []
    if len(results) == len(CORNERS):
        slow, fast = results["SS"], results["FF"]
        lines.append(f"Macro clock pins and their gates on {database}, each corner in a session of its own")
        lines.append("Arrivals are the clock latency midway between early and late. The lead is the mean arrival of "
                     "the registers on the pin's tree less the pin's own.")
        rows = []
        for pin, _ in PINS:
            if pin not in slow["pins"] or pin not in fast["pins"]:
                continue
            ss, ff = slow["pins"][pin], fast["pins"][pin]
            hold = ff["hold"]
            rows.append([pin, ss["gate"], ss["clock"], ss["root"], value(ss["arrival"]), value(ff["arrival"]),
                         value(ss["lead"], signed=True), value(ff["lead"], signed=True),
                         value(hold["slack"] if hold else None, signed=True), hold["start"] if hold else "-"])
        lines += table("Macro clock pins (ps)", ["pin", "gate", "clock", "tree root", "arrival SS", "arrival FF",
                                                 "lead SS", "lead FF", "input hold FF", "worst hold from"], rows)
        rows = []
        for gate_name in GATES:
            if gate_name not in slow["gates"] or gate_name not in fast["gates"]:
                rows.append([gate_name, "absent", "-", "-", "-", "-", "-", "-"])
                continue
            ss, ff = slow["gates"][gate_name], fast["gates"][gate_name]
            rows.append([gate_name, ss["clock"], ss["root"], value(ss["mid"]), value(ff["mid"]),
                         value(ss["setup"], signed=True), value(ff["hold"], signed=True), ss["setup_start"]])
        lines += table("Macro clock gates: clock arrival and the enable's clock gating check (ps)",
                       ["gate", "clock", "clock root", "CLK SS", "CLK FF", "enable setup SS", "enable hold FF",
                        "enable from"], rows)
        rows = []
        for corner, result in results.items():
            for domain in DOMAINS:
                entry = result["domains"].get(domain)
                if entry:
                    rows.append([domain, corner, entry["pins"], value(entry["insertion"]), value(entry["skew"]),
                                 value(entry["mean"])])
        lines += table("Clock domains: insertion is the latest late arrival at a register or macro, skew the spread "
                       "of their arrivals (ps)", ["domain", "corner", "pins", "insertion", "skew", "register mean"],
                       rows)
        rows = []
        flat = summary(results)
        for corner, result in results.items():
            crossing = result["crossing"]
            if crossing:
                rows.append([corner, crossing["pairs"], value(crossing["skew"], signed=True),
                             value(flat.get(f"clk_est after clk_dsp {corner}"), signed=True),
                             f"{crossing['start']} > {crossing['end']}"])
        lines += table("Crossing between clk_dsp and clk_est (ps)",
                       ["corner", "pairs", "worst skew", "clk_est after clk_dsp", "worst pair"], rows)
        with open(os.path.join(options.out, "gates.json"), "w") as handle:
            json.dump({"database": database, "figures": flat}, handle, indent=1, sort_keys=True)

        # Compare with an earlier run
        if options.before:
            if not os.path.exists(options.before):
                errors.append(f"the earlier run's {options.before} is missing")
            else:
                before = json.load(open(options.before))
                rows = [[name, value(before["figures"][name]), value(flat[name]),
                         value(flat[name] - before["figures"][name], signed=True)]
                        for name in sorted(flat) if name in before["figures"]]
                lines += table(f"Against {before['database']} (ps)", ["figure", "before", "now", "change"], rows)

    for error in errors:
        lines.append(f"FAIL {error}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "gates.txt"), "w") as handle:
        handle.write(text)
    print(text)
    if errors:
        sys.exit(f"FAIL {len(errors)} problems in the gate report")
    print(f"Gate report written to {os.path.join(options.out, 'gates.txt')}")


if __name__ == "__main__":
    main()
