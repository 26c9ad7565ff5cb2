#!/usr/bin/env python3
"""Splice the wiring of the changed nets from a routing session into the patched DEF."""

import argparse
import re
import sys


def nets_section(lines, path):
    """Index of the NETS line and of its END, with each net's entry as name -> (first, last) line."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_def: no NETS section in {path}")
    entries = {}
    i = start + 1
    while i < end:
        match = re.match(r"^\s*- (\S+)", lines[i])
        if not match:
            sys.exit(f"splice_def: unparsed line {i + 1} of {path}: {lines[i].strip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                sys.exit(f"splice_def: net {match.group(1)} of {path} has no end")
        entries[match.group(1)] = (first, i)
        i += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the edit, with the old wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read().splitlines()
    routed = open(args.routed).read().splitlines()
    start, end, patched_entries = nets_section(patched, args.patched)
    _, _, routed_entries = nets_section(routed, args.routed)

    # Every changed net comes from the routing session, with the same pins
    missing = [name for name in changed if name not in routed_entries]
    if missing:
        sys.exit(f"splice_def: nets not in the routed DEF: {' '.join(missing)}")
    # The held nets stand in the routed DEF's NETS section too, with their pins but no wiring
    extra = sorted(name for name in set(routed_entries) - set(changed)
                   if "ROUTED" in " ".join(routed[routed_entries[name][0]:routed_entries[name][1] + 1]))
    if extra:
        sys.exit(f"splice_def: the routing session routed nets outside the change list: {' '.join(extra[:10])}")

    def pins(lines, span):
        text = " ".join(lines[span[0]:span[1] + 1])
        text = text.split("+", 1)[0]
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))

    for name in changed:
        if name in patched_entries and pins(patched, patched_entries[name]) != pins(routed, routed_entries[name]):
            sys.exit(f"splice_def: net {name} has other pins in the routed DEF")

    # Write the patched DEF with the routed entries in place of the changed ones
    output = patched[:start + 1]
    changed_set = set(changed)
    for name, span in patched_entries.items():
        source, source_span = (routed, routed_entries[name]) if name in changed_set else (patched, span)
        output.extend(source[source_span[0]:source_span[1] + 1])
    for name in changed:
        if name not in patched_entries:
            sys.exit(f"splice_def: net {name} is not in the patched DEF")
    output.extend(patched[end:])
    output[start] = f"NETS {len(patched_entries)} ;"
    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"splice_def: {len(changed)} nets spliced from {args.routed}, {len(patched_entries) - len(changed)} kept")


if __name__ == "__main__":
    main()
