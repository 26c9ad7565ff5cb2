# Latency from the converter pins to the channelizer pins

import argparse
import os
import re

from check_common import Check

PATHS = ["filtered", "bypass"]
INPUTS = ["A", "B"]
SLOTS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--limit-samples", type=int, default=40)
    options = parser.parse_args()

    check = Check("pin_latency", options.pending)
    expected = 32 + (options.taps - 1) // 2
    print("Latency at TAPS=%d from %s: %d samples expected, limit %d samples" %
          (options.taps, options.log, expected, options.limit_samples))
    if not os.path.exists(options.log):
        check.item("simulation", "no log at %s" % options.log, "run", False)
        check.finish()

    # Read the testbench's measurements
    measured = {}
    taps_seen = None
    completed = False
    for line in open(options.log):
        found = re.match(r"^LATENCY (\S+) (\S+) (\d+) (-?\d+)$", line.strip())
        if found:
            measured.setdefault((found.group(1), found.group(2)), {})[int(found.group(3))] = int(found.group(4))
        elif re.match(r"^latency: TAPS=(\d+)", line):
            taps_seen = int(re.match(r"^latency: TAPS=(\d+)", line).group(1))
        elif re.match(r"^latency: \d+ measurements, 0 errors$", line.strip()):
            completed = True
        elif "ERROR" in line or "Error" in line:
            check.item("simulation", line.strip()[:100], "no error", False)
    if options.status != 0:
        check.item("simulation", "the simulator exited with %d" % options.status, "exit 0", False)
    if taps_seen != options.taps:
        check.item("simulation", "ran at TAPS=%s" % taps_seen, "TAPS=%d" % options.taps, False)
    if not completed:
        check.item("simulation", "the testbench did not finish cleanly", "finished", False)

    # Judge each path and input over the four sample slots
    rows = []
    for path in PATHS:
        for name in INPUTS:
            slots = measured.get((path, name), {})
            values = [slots[slot] for slot in range(SLOTS) if slot in slots]
            rows.append([path, name] + [slots.get(slot, "-") for slot in range(SLOTS)])
            if len(values) != SLOTS:
                check.item("latency %s %s" % (path, name), "%d of %d slots measured" % (len(values), SLOTS),
                           "every slot", False)
                continue
            worst = max(values)
            steady = min(values) == worst
            check.item("latency %s %s" % (path, name),
                       "%d samples (%.2f cycles)%s" % (worst, worst / 4.0, "" if steady else ", varies by slot"),
                       "= %d, <= %d samples" % (expected, options.limit_samples),
                       steady and worst == expected and worst <= options.limit_samples)
    check.table("Samples from the converter pins to the channelizer pins, by input sample slot",
                ["Path", "Input"] + ["Slot %d" % slot for slot in range(SLOTS)], rows)
    check.finish()


if __name__ == "__main__":
    main()
