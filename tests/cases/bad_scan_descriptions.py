#!/usr/bin/env python3
# Scan chain descriptions with one fault each

import argparse
import os
import re

ELEMENT = re.compile(r"(\d+) (flop|lockup) (\S+) (.*)$")
CHAIN = re.compile(r"chain (\d+) (\S+) (\S+) (\d+) (.*)$")


def read(source):
    """Lines of the description, and the line numbers of each chain's elements."""
    lines = open(source).read().splitlines()
    elements = {}
    chain = None
    for number, line in enumerate(lines):
        match = CHAIN.match(line)
        if match:
            chain = int(match.group(1))
            elements[chain] = []
        elif ELEMENT.match(line) and chain is not None:
            elements[chain].append(number)
    if not elements:
        raise SystemExit(f"bad scan descriptions: no chain in {source}")
    return lines, elements


def flop_lines(lines, elements, chain):
    return [number for number in elements[chain] if ELEMENT.match(lines[number]).group(2) == "flop"]


# Drop the middle flop of a chain and count the chain one shorter, which the shift must fail
def short(lines, elements, chain):
    lines = list(lines)
    flops = flop_lines(lines, elements, chain)
    victim = flops[len(flops) // 2]
    header = elements[chain][0] - 1
    match = CHAIN.match(lines[header])
    lines[header] = f"chain {chain} {match.group(2)} {match.group(3)} {int(match.group(4)) - 1} {match.group(5)}"
    removed = ELEMENT.match(lines[victim]).group(3)
    for number in elements[chain]:
        if number > victim:
            match = ELEMENT.match(lines[number])
            lines[number] = f"{int(match.group(1)) - 1} {match.group(2)} {match.group(3)} {match.group(4)}"
    del lines[victim]
    return lines, f"flop {removed} left out of chain {chain}"


# Flip the inversion of the first lockup latch of a chain, or of its middle flop where it has none
def inverted(lines, elements, chain):
    lines = list(lines)
    lockups = [number for number in elements[chain] if ELEMENT.match(lines[number]).group(2) == "lockup"]
    flops = flop_lines(lines, elements, chain)
    victim = lockups[0] if lockups else flops[len(flops) // 2]
    fields = lines[victim].split(" ")
    fields[5] = "0" if fields[5] == "1" else "1"
    lines[victim] = " ".join(fields)
    return lines, f"inversion of {fields[2]} in chain {chain} flipped"


# Exchange two neighbouring flops of a chain
def swapped(lines, elements, chain):
    lines = list(lines)
    flops = flop_lines(lines, elements, chain)
    first, second = flops[len(flops) // 4], flops[len(flops) // 4 + 1]
    one = ELEMENT.match(lines[first])
    other = ELEMENT.match(lines[second])
    lines[first] = f"{one.group(1)} {other.group(2)} {other.group(3)} {other.group(4)}"
    lines[second] = f"{other.group(1)} {one.group(2)} {one.group(3)} {one.group(4)}"
    return lines, f"{one.group(3)} and {other.group(3)} of chain {chain} exchanged"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    lines, elements = read(arguments.description)
    chains = sorted(elements)
    with_lockups = [chain for chain in chains
                    if any(ELEMENT.match(lines[number]).group(2) == "lockup" for number in elements[chain])]

    # Break a different chain in each case
    cases = [
        ("short", short, chains[3 % len(chains)]),
        ("inverted", inverted, (with_lockups or chains)[0]),
        ("swapped", swapped, chains[12 % len(chains)]),
    ]
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "cases.txt"), "w") as listing:
        for name, fault, chain in cases:
            broken, summary = fault(lines, elements, chain)
            target = os.path.join(arguments.folder, f"bad_{name}.txt")
            with open(target, "w") as handle:
                handle.write(f"# Bad description from tests/cases/bad_scan_descriptions.py: {summary}\n")
                handle.write("\n".join(broken) + "\n")
            listing.write(f"{target} {chain}\n")
            print(f"bad scan descriptions: {target}, {summary}")


if __name__ == "__main__":
    main()
