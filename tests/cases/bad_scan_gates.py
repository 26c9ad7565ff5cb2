#!/usr/bin/env python3
# Bad netlists for the clock gate check of the scan shift

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_description import find_gate_off, read  # noqa: E402


def instance(text, name):
    """Span of the pin list of an instance, by its escaped or plain name."""
    for pattern in (re.escape("\\" + name + " "), re.escape(name)):
        match = re.search(r"\s" + pattern + r"\s*\((.*?)\);", text, re.S)
        if match:
            return match
    sys.exit(f"bad scan gates: {name} not in the netlist")


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^)]*)\)", body)
    if not match:
        sys.exit(f"bad scan gates: no pin {pin} in '{body[:80]}'")
    return match.group(1)


def set_pin(text, name, pin, net):
    match = instance(text, name)
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", match.group(1), count=1)
    if count != 1:
        sys.exit(f"bad scan gates: no pin {pin} on {name}")
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    source, description, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    text = open(source).read()
    chains = read(description)[1]
    cases = []

    # Tie the test enable of the FFT clock gate low
    target = os.path.join(folder, "fft_test_enable_low.v")
    open(target, "w").write(set_pin(text, "u_fft_cg.u_icg", "SE", "1'b0"))
    cases.append((target, "u_fft_cg"))
    print(f"bad scan gates: {target}, the test enable of u_fft_cg.u_icg tied low")

    # Take the GATE_OFF register out of its chain
    # The next element takes the chain from the register's own scan input, whose pin is then tied low, so the
    # register loads 0 on every edge.
    place = find_gate_off(chains)
    if not place:
        sys.exit(f"bad scan gates: no chain of {description} holds the GATE_OFF register")
    index, position = place
    elements = chains[index]["elements"]
    if position + 1 >= len(elements):
        sys.exit("bad scan gates: the GATE_OFF register ends its chain")
    register, following = elements[position], elements[position + 1]
    chain_net = pin_net(instance(text, register["name"]).group(1), register["data_pin"])
    bad = set_pin(text, following["name"], following["data_pin"], chain_net)
    bad = set_pin(bad, register["name"], register["data_pin"], "1'b0")
    target = os.path.join(folder, "gate_off_unchained.v")
    open(target, "w").write(bad)
    cases.append((target, "u_fft_cg u_adapt_cg"))
    print(f"bad scan gates: {target}, {following['name']} takes {chain_net} past {register['name']}")

    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        for target, gates in cases:
            handle.write(f"{target} {gates}\n")


if __name__ == "__main__":
    main()
