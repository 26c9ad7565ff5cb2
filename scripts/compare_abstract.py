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
    base_lef = open(args.base_lef).read().splitlines()
    lef = open(args.lef).read().splitlines()
    if base_lef == lef:
        print(f"PASS abstract  {args.lef} equals {args.base_lef}, {len(lef)} lines")
    else:
        print(f"FAIL abstract  {args.lef} differs from {args.base_lef} at {first_difference(base_lef, lef)}")
        failed = True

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
