#!/usr/bin/env python3
"""Judge a failed bench run against the listed misses of signoff/pending.

Exit 0 when the run is listed under a bench row and each of its check failures
quotes a message that the row's reason gives in double quotes, 1 when it is
listed but failed otherwise, and 2 when no row lists it.
"""

import argparse
import fnmatch
import re
import sys


def rows(path):
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        yield key, reason.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--run", required=True, help="bench run, e.g. test=aimed_bypass")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    # Find the row of the run
    listed = None
    for key, reason in rows(args.pending):
        parts = key.split(":")
        if len(parts) == 3 and parts[1] == "bench" and fnmatch.fnmatchcase("run/" + args.run, parts[2]):
            listed = (key, reason)
            break
    if listed is None:
        print("listed miss: %s is not in %s" % (args.run, args.pending))
        return 2
    key, reason = listed
    messages = re.findall(r'"([^"]+)"', reason)
    if not messages:
        print("listed miss: row %s quotes no failure message" % key)
        return 1

    # Every check failure of the log must be a quoted one
    log = open(args.log, errors="replace").read().splitlines()
    failures = [line for line in log if line.startswith("BENCH FAIL [")]
    errors = [line for line in log if "ERROR" in line or "rror:" in line]
    if not failures:
        print("listed miss: %s printed no check failure" % args.run)
        return 1
    other = [line for line in failures if not any(message in line for message in messages)]
    if other or errors:
        for line in (other + errors)[:5]:
            print("listed miss: unlisted failure: %s" % line)
        return 1
    print("listed miss: %s failed only as %s lists it" % (args.run, key))
    return 0


if __name__ == "__main__":
    sys.exit(main())
