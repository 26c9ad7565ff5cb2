#!/usr/bin/env python3
# Forced-open runs of the FFT and adaptation clock gates

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "tools", "run_forced_open.sh")
SOURCES = ["rtl", "tb", "tests/cases", "design.json"]
TRACE_MODULE = "tests/forced/feq_trace.sv"
RUN_TIMEOUT_S = 900
OUTPUT_NAMES = ["chan_a_data", "chan_a_swap", "chan_b_data", "chan_b_swap"]

# Results of the loop inside the design, by trace letter: stream, what one line is, and its fields
EVENTS = {
    "P": ("powers", "bin power", ("input", "bin", "power")),
    "M": ("averages", "average macro write", ("input", "address", "word")),
    "T": ("taps", "shadow tap write", ("input", "index", "coefficient")),
}

FFT_GATE = "  feq_clock_gate u_fft_cg (\n    .clk         (clk_est),\n    .enable      ({}),\n"
ADAPT_GATE = "  feq_clock_gate u_adapt_cg (\n    .clk         (clk_est),\n    .enable      ({}),\n"
CHAN_LOAD = "      chan_data <= {};\n"

# Each copy and its edits, as file, exact text and replacement
COPIES = {
    "unchanged": [],
    "fft_forced": [("rtl/feq.sv", FFT_GATE.format("fft_clock_enable"), FFT_GATE.format("1'b1"))],
    "adapt_forced": [("rtl/feq.sv", ADAPT_GATE.format("adapt_clock_enable"), ADAPT_GATE.format("1'b1"))],
    "chan_inverted": [("rtl/feq_fir.sv", CHAN_LOAD.format("bus_data"), CHAN_LOAD.format("bus_data ^ 48'd1"))],
}
GATES = {"fft_forced": ("u_fft_cg", "fft"), "adapt_forced": ("u_adapt_cg", "adapt")}


class TraceError(Exception):
    pass


def say(text):
    print("forced-open: " + text, flush=True)


def run_names():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    return design["bench"]["plusargs"]


def short_name(plusargs):
    return plusargs.lstrip("+").replace("test=", "").replace(" +", ",").replace("=", "_")


# Copy the sources and apply the copy's edits, each of which must match exactly once
def make_copy(build, name):
    target = os.path.join(build, "copies", name)
    shutil.rmtree(target, ignore_errors=True)
    for source in SOURCES:
        origin = os.path.join(ROOT, source)
        if os.path.isdir(origin):
            shutil.copytree(origin, os.path.join(target, source))
        else:
            os.makedirs(os.path.dirname(os.path.join(target, source)), exist_ok=True)
            shutil.copy2(origin, os.path.join(target, source))
    shutil.copy2(os.path.join(ROOT, TRACE_MODULE), os.path.join(target, "tb", "feq_trace.sv"))
    for path, old, new in COPIES[name]:
        file_path = os.path.join(target, path)
        text = open(file_path).read()
        count = text.count(old)
        if count != 1:
            raise SystemExit("forced-open: the edit of %s in copy %s matches %d times, not once:\n%s"
                             % (path, name, count, old))
        open(file_path, "w").write(text.replace(old, new))
        say("copy %s: %s edited, %r replaced by %r" % (name, path, old.strip().splitlines()[-1].strip(),
                                                       new.strip().splitlines()[-1].strip()))
    result = subprocess.run([RUNNER, "sources", target], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("forced-open: the source list of copy %s failed:\n%s%s"
                         % (name, result.stdout, result.stderr))
    return target


# Run one bench run of one copy; a failing bench is a result, a crash is found by the trace
def run_one(build, name, plusargs):
    copy = os.path.join(build, "copies", name)
    folder = os.path.join(build, "runs", name)
    os.makedirs(folder, exist_ok=True)
    prefix = os.path.join(folder, short_name(plusargs))
    for suffix in (".trace", ".log", ".status"):
        if os.path.exists(prefix + suffix):
            os.remove(prefix + suffix)
    say("%s %s started" % (name, plusargs))
    start = time.time()
    try:
        subprocess.run([RUNNER, "run", copy, plusargs, prefix], timeout=RUN_TIMEOUT_S, check=False)
        timed_out = False
    except subprocess.TimeoutExpired:
        timed_out = True
    seconds = time.time() - start
    return {"copy": name, "run": short_name(plusargs), "prefix": prefix, "seconds": seconds,
            "timed_out": timed_out}


def parse_state(words):
    state = {}
    for word in words:
        if "=" not in word:
            raise TraceError("unparsed state field %r" % word)
        key, value = word.split("=", 1)
        state[key] = value
    return state


# Read a trace, which must begin with its header and end with its closing line
def read_trace(path):
    if not os.path.isfile(path):
        raise TraceError("trace %s is missing" % path)
    trace = {"apb": [], "outputs": [], "powers": [], "averages": [], "taps": [], "fft": [], "adapt": [], "end": None}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if number == 1:
                if words != ["H", "feq_trace", "1"]:
                    raise TraceError("%s does not begin with the trace header" % path)
                continue
            if trace["end"] is not None:
                raise TraceError("%s:%d: a line after the closing line" % (path, number))
            try:
                kind = words[0]
                if kind == "A" and len(words) == 6:
                    trace["apb"].append((int(words[1]), words[2], words[3], words[4], words[5]))
                elif kind in EVENTS and len(words) == 5:
                    trace[EVENTS[kind][0]].append((int(words[1]),) + tuple(words[2:]))
                elif kind == "O" and len(words) == 7:
                    trace["outputs"].append((int(words[1]), int(words[2]), tuple(words[3:7])))
                elif kind in ("F", "S") and len(words) > 3:
                    key = "fft" if kind == "F" else "adapt"
                    trace[key].append((int(words[1]), int(words[2]), parse_state(words[3:])))
                elif kind == "E" and len(words) == 5:
                    trace["end"] = dict([("ps", words[1])] + [tuple(word.split("=")) for word in words[2:]])
                else:
                    raise TraceError("%s:%d: unparsed line %r" % (path, number, line.strip()))
            except (ValueError, IndexError):
                raise TraceError("%s:%d: unparsed line %r" % (path, number, line.strip()))
    if trace["end"] is None:
        raise TraceError("%s has no closing line: the run was cut short or crashed" % path)
    return trace


# Read the log of a run and its verdict, with the copy's folder taken out
def read_log(prefix, copy):
    path = prefix + ".log"
    if not os.path.isfile(path):
        raise TraceError("log %s is missing" % path)
    lines = [line.rstrip("\n").replace(copy, "COPY") for line in open(path)]
    filled = [line for line in lines if line.strip()]
    if filled and filled[-1] == "BENCH PASS" and not any("BENCH FAIL" in line or "ERROR" in line for line in lines):
        verdict = "BENCH PASS"
    elif any(line.startswith("BENCH FAIL") for line in lines):
        verdict = "BENCH FAIL"
    else:
        raise TraceError("log %s ends without a bench verdict" % path)
    return lines, verdict


def nanoseconds(ps):
    return "%.3f ns" % (ps / 1000.0)


def first_apb_difference(reference, candidate, label):
    for index, (old, new) in enumerate(zip(reference, candidate)):
        if old != new:
            fields = [name for name, a, b in zip(("time", "direction", "address", "data", "pslverr"), old, new) if a != b]
            return ("APB access %d at %s, %s of 0x%s, differs in %s: unchanged %s 0x%s pslverr %s, %s %s 0x%s "
                    "pslverr %s at %s" % (index + 1, nanoseconds(old[0]), "read" if old[1] == "R" else "write", old[2],
                                          ", ".join(fields), old[1], old[3], old[4], label, new[1], new[3], new[4],
                                          nanoseconds(new[0])))
    if len(reference) != len(candidate):
        return "APB accesses: %d unchanged, %d %s, equal over the first %d" % (
            len(reference), len(candidate), label, min(len(reference), len(candidate)))
    return None


# Walk both output traces by clk_dsp cycle, holding each value until it changes
def first_output_difference(reference, candidate, reference_cycles, candidate_cycles, label):
    old_index = new_index = 0
    old_values = new_values = None
    while old_index < len(reference) or new_index < len(candidate):
        cycle = min(reference[old_index][0] if old_index < len(reference) else sys.maxsize,
                    candidate[new_index][0] if new_index < len(candidate) else sys.maxsize)
        ps = None
        if old_index < len(reference) and reference[old_index][0] == cycle:
            ps = reference[old_index][1]
            old_values = reference[old_index][2]
            old_index += 1
        if new_index < len(candidate) and candidate[new_index][0] == cycle:
            ps = candidate[new_index][1]
            new_values = candidate[new_index][2]
            new_index += 1
        if old_values != new_values:
            if old_values is None or new_values is None:
                return "outputs: clk_dsp cycle %d at %s is recorded in one trace only" % (cycle, nanoseconds(ps))
            signals = ["%s unchanged %s %s %s" % (name, a, label, b)
                       for name, a, b in zip(OUTPUT_NAMES, old_values, new_values) if a != b]
            return "outputs at clk_dsp cycle %d (%s): %s" % (cycle, nanoseconds(ps), "; ".join(signals))
    if reference_cycles != candidate_cycles:
        return "outputs equal while both run, but the unchanged run ends after %d clk_dsp cycles and the %s run " \
               "after %d" % (reference_cycles, label, candidate_cycles)
    return None


def first_event_difference(reference, candidate, kind, label):
    stream, what, fields = EVENTS[kind]
    for index, (old, new) in enumerate(zip(reference, candidate)):
        if old != new:
            differing = [name for name, a, b in zip(("time",) + fields, old, new) if a != b]
            return "%s %d at %s differs in %s: unchanged %s, %s %s" % (
                what, index + 1, nanoseconds(old[0]), ", ".join(differing), " ".join(old[1:]), label,
                " ".join(new[1:]))
    if len(reference) != len(candidate):
        return "%s: %d unchanged, %d %s" % (stream, len(reference), len(candidate), label)
    return None


def first_line_difference(reference, candidate, label):
    for index, (old, new) in enumerate(zip(reference, candidate)):
        if old != new:
            return "bench line %d: unchanged %r, %s %r" % (index + 1, old, label, new)
    if len(reference) != len(candidate):
        return "bench lines: %d unchanged, %d %s" % (len(reference), len(candidate), label)
    return None


# Registers of the unit at each start, to explain a difference in the results
def state_difference(reference, candidate, unit):
    what = "transform" if unit == "fft" else "step"
    names = []
    starts = 0
    for (_, _, old), (_, _, new) in zip(reference, candidate):
        differing = [name for name in old if old.get(name) != new.get(name)]
        if differing:
            starts += 1
            names += [name for name in differing if name not in names]
    text = "%d %s starts unchanged, %d forced" % (len(reference), what, len(candidate))
    if not names:
        return text + ", every traced register equal at each start"
    return text + ", registers differing at %d of them: %s" % (starts, ", ".join(names))


def compare(reference, candidate, reference_lines, candidate_lines, label="forced"):
    reference_cycles = int(reference["end"]["cycles"])
    candidate_cycles = int(candidate["end"]["cycles"])
    found = {
        "apb": first_apb_difference(reference["apb"], candidate["apb"], label),
        "outputs": first_output_difference(reference["outputs"], candidate["outputs"], reference_cycles,
                                           candidate_cycles, label),
        "bench": first_line_difference(reference_lines, candidate_lines, label),
    }
    for kind, (stream, _, _) in EVENTS.items():
        found[stream] = first_event_difference(reference[stream], candidate[stream], kind, label)
    return found


def load(build, name, run):
    prefix = os.path.join(build, "runs", name, run)
    copy = os.path.join(build, "copies", name)
    lines, verdict = read_log(prefix, os.path.realpath(copy))
    return read_trace(prefix + ".trace"), lines, verdict


def run_all(build, names, runs, jobs):
    for name in names:
        make_copy(build, name)
    work = [(name, plusargs) for plusargs in runs for name in names]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_one, build, name, plusargs): (name, plusargs) for name, plusargs in work}
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results[(result["copy"], result["run"])] = result
            note = "timed out" if result["timed_out"] else "ended"
            say("%s %s %s after %.0f s" % (result["copy"], result["run"], note, result["seconds"]))
    return results


def forced_open(options):
    runs = options.runs or run_names()
    names = ["unchanged", "fft_forced", "adapt_forced"]
    say("%d bench runs on %d copies, %d at a time on %d threads" % (len(runs), len(names), options.jobs,
                                                                     options.threads))
    results = run_all(options.build, names, runs, options.jobs)

    rows = []
    details = []
    errors = []
    for plusargs in runs:
        run = short_name(plusargs)
        try:
            if results[("unchanged", run)]["timed_out"]:
                raise TraceError("the unchanged run %s timed out" % run)
            reference, reference_lines, reference_verdict = load(options.build, "unchanged", run)
            if reference_verdict != "BENCH PASS":
                raise TraceError("the unchanged copy fails run %s, so it is no reference" % run)
        except TraceError as error:
            errors.append(str(error))
            continue
        for name in ("fft_forced", "adapt_forced"):
            gate, unit = GATES[name]
            try:
                if results[(name, run)]["timed_out"]:
                    raise TraceError("run %s of %s timed out" % (run, name))
                candidate, candidate_lines, verdict = load(options.build, name, run)
            except TraceError as error:
                errors.append(str(error))
                continue
            idle_key = unit + "_idle_edges"
            idle = (int(reference["end"][idle_key]), int(candidate["end"][idle_key]))
            if idle[1] <= idle[0]:
                errors.append("run %s: the %s unit took %d idle edges forced and %d unchanged, so the edit of %s did "
                              "not act" % (run, unit, idle[1], idle[0], gate))
            found = compare(reference, candidate, reference_lines, candidate_lines)
            differences = [text for text in found.values() if text]
            outcome = "identical" if not differences else "differs"
            seconds = (results[("unchanged", run)]["seconds"], results[(name, run)]["seconds"])
            rows.append({"gate": gate, "run": run, "verdict": verdict, "outcome": outcome, "idle_edges": idle,
                         "apb_accesses": len(candidate["apb"]), "output_changes": len(candidate["outputs"]),
                         "loop_events": sum(len(candidate[stream]) for stream, _, _ in EVENTS.values()),
                         "seconds": seconds, "differences": found,
                         "state": state_difference(reference[unit], candidate[unit], unit)})
            details.append("%s %s: %s" % (gate, run, outcome))
            for text in differences:
                details.append("    " + text)
            details.append("    " + rows[-1]["state"])

    table = ["%-11s %-13s %-11s %-10s %13s %6s %8s %7s %8s" % ("gate", "run", "bench", "result", "idle edges",
                                                               "APB", "changes", "loop", "seconds")]
    for row in rows:
        table.append("%-11s %-13s %-11s %-10s %6d/%-6d %6d %8d %7d %3.0f/%-4.0f" % (
            row["gate"], row["run"], row["verdict"], row["outcome"], row["idle_edges"][0], row["idle_edges"][1],
            row["apb_accesses"], row["output_changes"], row["loop_events"], row["seconds"][0], row["seconds"][1]))
    table.append("Idle edges (out of reset) and seconds are those of the unchanged copy, then of the forced one.")
    table.append("Loop counts the bin powers, average macro writes and shadow tap writes of the forced run.")
    report = table + [""] + details
    print("\n".join(report))
    with open(os.path.join(options.build, "summary.txt"), "w") as summary:
        summary.write("\n".join(report) + "\n")
    with open(os.path.join(options.build, "summary.json"), "w") as summary:
        json.dump(rows, summary, indent=1)

    for error in errors:
        say("cannot compare: " + error)
    if errors:
        say("%d comparisons could not run" % len(errors))
        return 1
    for gate in ("u_fft_cg", "u_adapt_cg"):
        same = sum(1 for row in rows if row["gate"] == gate and row["outcome"] == "identical")
        total = sum(1 for row in rows if row["gate"] == gate)
        say("%s forced open: %d of %d runs identical with the unchanged copy" % (gate, same, total))
    return 0


# Bad inputs: an edit that matches nothing, an inverted output bit, a changed read and average write, a trace cut short
def forced_open_bad(options):
    runs = options.runs or ["+test=workload"]
    misses = []

    # Refuse an edit that matches nothing
    COPIES["edit_missing"] = [("rtl/feq.sv", FFT_GATE.format("fft_enable"), FFT_GATE.format("1'b1"))]
    try:
        make_copy(options.build, "edit_missing")
        misses.append("an edit that matches nothing was applied")
    except SystemExit as error:
        say("edit that matches nothing: refused (%s)" % str(error).splitlines()[0])

    results = run_all(options.build, ["unchanged", "chan_inverted"], runs, options.jobs)
    for plusargs in runs:
        run = short_name(plusargs)
        try:
            if results[("unchanged", run)]["timed_out"] or results[("chan_inverted", run)]["timed_out"]:
                raise TraceError("run %s timed out" % run)
            reference, reference_lines, _ = load(options.build, "unchanged", run)
            inverted, inverted_lines, verdict = load(options.build, "chan_inverted", run)
        except TraceError as error:
            misses.append("cannot compare: %s" % error)
            continue
        found = compare(reference, inverted, reference_lines, inverted_lines, "inverted")
        say("%s, chan_data bit 0 inverted (%s): %s" % (run, verdict, found["outputs"] or "no output difference"))
        if not found["outputs"]:
            misses.append("the inverted output bit was not reported in run %s" % run)

        # Change bit 0 of the tenth read and of the tenth average write in a copy of the unchanged trace
        path = os.path.join(options.build, "runs", "unchanged", run + ".trace")
        lines = open(path).read().splitlines()
        altered_lines = list(lines)
        for kind in ("A", "M"):
            chosen = [index for index, line in enumerate(lines)
                      if line.startswith(kind + " ") and (kind != "A" or line.split()[2] == "R")][9]
            words = lines[chosen].split()
            words[4] = ("%0" + str(len(words[4])) + "x") % (int(words[4], 16) ^ 1)
            altered_lines[chosen] = " ".join(words)
        altered = os.path.join(options.build, "runs", "unchanged", run + "_altered.trace")
        open(altered, "w").write("\n".join(altered_lines) + "\n")
        found = compare(reference, read_trace(altered), reference_lines, reference_lines, "altered")
        for stream in ("apb", "averages"):
            say("%s, tenth %s line altered: %s" % (run, stream, found[stream] or "no difference"))
            if not found[stream]:
                misses.append("the altered %s line was not reported in run %s" % (stream, run))

        # Leave the closing line out
        cut = os.path.join(options.build, "runs", "unchanged", run + "_cut.trace")
        open(cut, "w").write("\n".join(lines[:-1]) + "\n")
        try:
            read_trace(cut)
            misses.append("a trace without its closing line was read in run %s" % run)
        except TraceError as error:
            say("%s, trace cut short: refused (%s)" % (run, error))

    for miss in misses:
        say("MISS " + miss)
    if misses:
        say("the comparison missed %d bad inputs" % len(misses))
        return 1
    say("the comparison reported every bad input, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for the copies, runs and summary")
    parser.add_argument("--threads", type=int, default=4, help="threads of all runs together")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs, by default every run of design.json")
    parser.add_argument("--bad", action="store_true", help="compare bad inputs, which must be reported")
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)

    # Count two threads a run, since the simulator keeps a second thread busy beside the simulation
    options.jobs = max(1, options.threads // 2)
    os.makedirs(options.build, exist_ok=True)
    sys.exit(forced_open_bad(options) if options.bad else forced_open(options))


if __name__ == "__main__":
    main()
