#!/usr/bin/env python3
# Netlists that the netlist edit report must tell from their source

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description="write a copy of a netlist with two inputs of one gate exchanged, "
                                     "and a copy cut off inside an instance")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for swapped.v and cut.v")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        lines = handle.read().split("\n")

    # Exchange inputs A1 and B of the first AO21, whose function is not symmetric in them
    start = next(i for i, line in enumerate(lines) if re.match(r"  AO21x\S+ \S+ \($", line))
    cell = lines[start].split()[1]
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == ");")
    pins = {}
    for i in range(start + 1, end):
        match = re.match(r"\s*\.(A1|B)\((.*?)\)(,?)$", lines[i])
        if match:
            pins[match.group(1)] = (i, match.group(2), match.group(3))
    if sorted(pins) != ["A1", "B"] or pins["A1"][1] == pins["B"][1]:
        raise SystemExit("bad_netlist: %s has no two different nets on A1 and B" % cell)
    swapped = list(lines)
    for pin, other in (("A1", "B"), ("B", "A1")):
        index, _, comma = pins[pin]
        swapped[index] = "    .%s(%s)%s" % (pin, pins[other][1], comma)
    with open(os.path.join(options.out, "swapped.v"), "w") as handle:
        handle.write("\n".join(swapped))
    print("swapped cell %s" % cell)
    print("bad_netlist: A1 takes %s and B takes %s" % (pins["B"][1], pins["A1"][1]))

    # Cut the netlist off inside that instance
    with open(os.path.join(options.out, "cut.v"), "w") as handle:
        handle.write("\n".join(lines[:start + 2]) + "\n")
    print("bad_netlist: cut.v ends at line %d of %d, inside %s" % (start + 2, len(lines), cell))


if __name__ == "__main__":
    main()
