#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional patch adds, for the ECO on the routed database."""

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")


def read_directions(lef_files):
    """Pin directions of every cell and macro, from their LEF."""
    directions = {}
    for path in lef_files:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return directions


def read_netlist(path):
    """Instances of a flat netlist as name -> (master, {pin: net}), and the input ports."""
    instances = {}
    inputs = set()
    current = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("input "):
            for name in stripped[len("input "):].rstrip(";").split(","):
                inputs.add(name.split()[-1])
            continue
        match = INSTANCE.match(line)
        if match and not stripped.startswith(("module", "input", "output", "wire")):
            master, name = match.groups()
            current = name.lstrip("\\")
            instances[current] = (master, {})
            continue
        if current is not None:
            match = CONNECTION.match(line)
            if match:
                pin, net = match.groups()
                instances[current][1][pin] = net.strip().lstrip("\\").strip()
            elif stripped == ");":
                current = None
    return instances, inputs


def register_name(name):
    """The RTL register behind a flop instance, as the synthesis names it."""
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--prefix", default="eco_clip_", help="prefix of new gates and nets")
    parser.add_argument("--out", required=True, help="Tcl data file to write")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    patched, patched_inputs = read_netlist(args.patched)
    frozen, _ = read_netlist(args.frozen)
    print(f"Patched netlist: {len(patched)} instances; frozen netlist: {len(frozen)} instances")

    # Find each net's driver in the patched netlist
    driver = {}
    for name, (master, pins) in patched.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF for {master} of {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    # List the registers that only the patch has
    frozen_registers = {register_name(name) for name, (master, _) in frozen.items() if SEQUENTIAL.match(master)}
    added = sorted(name for name, (master, _) in patched.items()
                   if master.startswith("DFF") and register_name(name) not in frozen_registers)
    if not added:
        sys.exit("eco_cones: the patch adds no register")
    print(f"Registers added by the patch: {len(added)}")

    # Walk back from every added register's data input to registers, macros and ports
    cone = set()
    boundary = {}
    pending = [patched[name][1]["D"] for name in added]
    while pending:
        net = pending.pop()
        if net in boundary or net in ("1'b0", "1'b1"):
            continue
        if net not in driver:
            if net in patched_inputs:
                boundary[net] = ("port", net)
                continue
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = driver[net]
        master = patched[name][0]
        if SEQUENTIAL.match(master):
            if name not in added:
                boundary[net] = ("pin", name, pin)
            continue
        if name in cone:
            continue
        cone.add(name)
        for input_pin, input_net in patched[name][1].items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)
    print(f"Gates in the added registers' cones: {len(cone)}; nets from the frozen design: {len(boundary)}")

    # Find the unit of every gate: the one that owns all the added registers that the gate feeds
    readers = {}
    for name in cone:
        master, pins = patched[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                readers.setdefault(net, []).append(name)
    for name in added:
        for net in (patched[name][1]["D"],):
            readers.setdefault(net, []).append(name)
    fed = {}

    def fed_units(name):
        if name in fed:
            return fed[name]
        fed[name] = set()
        if name in added:
            fed[name] = {re.sub(r"\[\d+\]$", "", register_name(name))}
            return fed[name]
        master, pins = patched[name]
        units = set()
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                for reader in readers.get(net, []):
                    units |= fed_units(reader)
        fed[name] = units
        return units

    # Clock of each added register, named by a frozen register on the same clock net
    clock_mates = {}
    for name, (master, pins) in patched.items():
        if master.startswith("DFF") and name not in added and "CLK" in pins:
            clock_mates.setdefault(pins["CLK"], name)

    # Name every net: a frozen register's output keeps its pin, other nets get the prefix
    def net_reference(net):
        if net in ("1'b0", "1'b1"):
            return ["const", net[-1]]
        if net in boundary:
            return list(boundary[net])
        return ["new", args.prefix + "net_" + net.strip("_")]

    lines = [
        "# Generated by scripts/eco_cones.py from the patched and frozen netlists; do not edit",
        f"# Patched netlist: {args.patched}",
        "set eco_registers {",
    ]
    for name in added:
        master, pins = patched[name]
        mate = clock_mates.get(pins["CLK"])
        if mate is None:
            sys.exit(f"eco_cones: no frozen register shares the clock of {name}")
        lines.append(f"  {{{{{name}}} {master} {{{mate}}} {{{' '.join(net_reference(pins['D']))}}} "
                     f"{{{' '.join(net_reference(pins['QN']))}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in sorted(cone):
        master, pins = patched[name]
        connections = " ".join(f"{pin} {{{' '.join(net_reference(net))}}}" for pin, net in sorted(pins.items()))
        units = fed_units(name)
        unit = units.pop() if len(units) == 1 else "-"
        lines.append(f"  {{{args.prefix}{name.strip('_')} {master} {unit} {{{connections}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
