#!/usr/bin/env python3
"""Routed timing of both modes at every corner"""

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def run_session(options, mode, corner):
    table = os.path.join(options.out, f"{mode}.{corner}.tsv")
    log = os.path.join(options.out, f"{mode}.{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    sdc = options.sdc_pattern.replace("MODE", mode)
    env = dict(os.environ, PLATFORM_DIR=options.platform, FEQ_CORNER=corner, FEQ_MODE=mode, FEQ_TABLE=table,
               FEQ_ODB=options.odb, FEQ_SPEF=options.spef, FEQ_SDC=sdc)
    command = shlex.split(options.command) + ["-no_splash", "-exit", options.script]
    with open(log, "w") as handle:
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    rows = []
    if code == 0 and os.path.exists(table):
        rows = [line.rstrip("\n").split("\t") for line in open(table)]
    print(f"  {mode} at {corner}: {'done' if rows else 'FAILED, see ' + log}", flush=True)
    return (mode, corner), code, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--command", required=True, help="the router's command line")
    parser.add_argument("--script", default="flow/report_routed.tcl")
    parser.add_argument("--sdc-pattern", default="constraints/feq_MODE.sdc")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--title", default="Routed timing")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for path in (options.odb, options.spef):
        if not os.path.exists(path):
            sys.exit(f"FAIL {path} is missing")

    # Time each mode and corner in a session of its own
    print(f"Timing {options.odb} with {options.spef}", flush=True)
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(lambda session: run_session(options, *session), sessions))

    # Write the table, clocks first, then the macro paths
    lines = [options.title + " (ps), each mode and corner in a session of its own",
             f"{'mode':6} {'corner':6} {'clock or path':26} {'check':6} {'worst':>8} {'failing':>8}  endpoint"]
    failed = False
    worst = {}
    for (mode, corner), code, rows in results:
        if code != 0 or not rows:
            lines.append(f"{mode:6} {corner:6} session FAILED")
            failed = True
            continue
        for row in rows:
            if len(row) != 7:
                lines.append(f"{mode:6} {corner:6} unparsed row: {' '.join(row)}")
                failed = True
                continue
            _, _, name, check, slack, failing, endpoint = row
            lines.append(f"{mode:6} {corner:6} {name:26} {check:6} {float(slack):8.1f} {int(failing):8d}  {endpoint}")
            if not name.startswith("fake") and check in ("setup", "hold"):
                key = (mode, corner, check)
                worst[key] = min(worst.get(key, float("inf")), float(slack))
    lines.append("")
    lines.append("Worst of all clocks")
    for (mode, corner, check), slack in sorted(worst.items()):
        lines.append(f"  {mode:6} {corner:6} {check:6} {slack:8.1f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "routed_timing.txt"), "w") as handle:
        handle.write(text)
    print(text)
    if failed:
        sys.exit("FAIL a session or a row of the routed timing")


if __name__ == "__main__":
    main()
