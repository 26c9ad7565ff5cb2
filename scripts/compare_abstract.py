#!/usr/bin/env python3
"""The abstract and pins of a metal-only release against those of its base release."""

import argparse
import re
import sys


def pins_section(path):
    lines = open(path).read().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END PINS")), None)
    if start is None or end is None:
        sys.exit(f"FAIL pins: no PINS section in {path}")
    return lines[start:end + 1]


def lef_parts(lines):
    """Each PIN block by name, and the other lines in order."""
    pins = {}
    rest = []
    name = None
    for line in lines:
        match = re.match(r"^\s*PIN (\S+)", line)
        if match and name is None:
            name = match.group(1)
            pins[name] = []
        if name is not None:
            pins[name].append(line)
            if re.match(rf"^\s*END {re.escape(name)}\s*$", line):
                name = None
        else:
            rest.append(line)
    return pins, rest


def first_difference(a, b):
    for number, (left, right) in enumerate(zip(a, b), 1):
        if left != right:
            return f"line {number}: '{left.strip()}' against '{right.strip()}'"
    return f"{len(a)} lines against {len(b)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    failed = False
    # Compare the pins by name, since the writer orders them as the database holds them
    base_pins, base_rest = lef_parts(open(args.base_lef).read().splitlines())
    lef_pins, lef_rest = lef_parts(open(args.lef).read().splitlines())
    differ = sorted(name for name in set(base_pins) | set(lef_pins) if base_pins.get(name) != lef_pins.get(name))
    if base_rest != lef_rest:
        print(f"FAIL abstract  {args.lef} differs from {args.base_lef} outside its pins at "
              f"{first_difference(base_rest, lef_rest)}")
        failed = True
    elif differ:
        print(f"FAIL abstract  {len(differ)} of {len(base_pins)} pins differ from {args.base_lef}, first {differ[0]}")
        failed = True
    else:
        print(f"PASS abstract  {args.lef} equals {args.base_lef}: {len(lef_pins)} pins, {len(lef_rest)} other lines")

    base_pins = pins_section(args.base_def)
    pins = pins_section(args.def_file)
    if base_pins == pins:
        print(f"PASS pins      the PINS section of {args.def_file} equals the base's, {len(pins)} lines")
    else:
        print(f"FAIL pins      the PINS section of {args.def_file} differs at {first_difference(base_pins, pins)}")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
