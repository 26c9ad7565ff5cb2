#!/usr/bin/env python3
"""Nets of the release 2.1 edit, found by their function in the routed 2.0 netlist."""

import argparse
import glob
import gzip
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
VECTORS = 4096
MASK = (1 << VECTORS) - 1

ADDRESS = "u_apb.u_cdc.reg_addr[{}]$_DFFE_PP_"
REGISTERS = {
    "request": "u_apb.u_cdc.reg_request$_DFFE_PP_",
    "write": "u_apb.u_cdc.reg_write$_DFFE_PP_",
    "bin_request": "u_est_ctrl.bin_request$_DFFE_PP_",
    "reset": "u_clocks.est_rst$_DFF_P_",
    "wdata19": "u_apb.u_cdc.reg_wdata[19]$_DFFE_PP_",
}
CTRL_FIELDS = re.compile(r"^u_est_ctrl\.(adapt_enable|bypass|avg_shift|spectra|deadband_shift)\[")
ANSWER = "u_apb.u_cdc.answer_rdata[{}]$_DFFE_PP_"
GATES = {"fft": "u_fft_cg.u_icg", "adapt": "u_adapt_cg.u_icg"}


def read_functions(liberty_dir):
    """Output pin functions of every cell, from the typical Liberty files."""
    functions = {}
    for path in sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', cell).group(1)
            pins = re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?'
                               r'function\s*:\s*"([^"]+)"', cell, re.S)
            for pin in pins:
                functions.setdefault(name, {})[pin.group(1)] = pin.group(2)
    if not functions:
        sys.exit(f"eco_gate_nets: no Liberty functions under {liberty_dir}")
    return functions


def read_netlist(path):
    instances = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\")
                                                 for pin, net in CONNECTION.findall(body)})
    if len(instances) < 1000:
        sys.exit(f"eco_gate_nets: only {len(instances)} instances read from {path}")
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (STATE.match(master) and pin in ("QN", "Q", "GCLK")) or pin in ("H", "L"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    def is_state(self, net):
        name, pin = self.driver.get(net, (None, None))
        return name is None or STATE.match(self.instances[name][0]) or pin in ("H", "L")

    def simulate(self, states, generator):
        """Values of every net on random vectors, with the register states given by name."""
        values = {}
        for name, (master, pins) in self.instances.items():
            if master.startswith("TIELO"):
                values[pins["L"]] = 0
            elif master.startswith("TIEHI"):
                values[pins["H"]] = MASK
            elif STATE.match(master):
                register = states.get(name)
                if register is None:
                    register = generator.getrandbits(VECTORS)
                for pin, net in pins.items():
                    if pin == "QN":
                        values[net] = ~register & MASK
                    elif pin in ("Q", "GCLK") or self.driver.get(net) == (name, pin):
                        values[net] = register if pin == "Q" else generator.getrandbits(VECTORS)
        sys.setrecursionlimit(200000)

        def value(net):
            if net in values:
                return values[net]
            source = self.driver.get(net)
            if source is None:
                values[net] = generator.getrandbits(VECTORS)
                return values[net]
            name, pin = source
            master, pins = self.instances[name]
            function = self.functions[master][pin]
            if (master, pin) not in self.compiled:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
                self.compiled[(master, pin)] = eval(f"lambda v: ({expression}) & {MASK}")
            inputs = {other: value(n) for other, n in pins.items() if other != pin and re.search(rf"\b{other}\b", function)}
            values[net] = self.compiled[(master, pin)](inputs)
            return values[net]

        for net in list(self.driver):
            value(net)
        return values


def cone_nets(netlist, net, seen=None):
    """Nets of the combinational fan-in of a net, the net included."""
    seen = set() if seen is None else seen
    if net in seen:
        return seen
    seen.add(net)
    if netlist.is_state(net):
        return seen
    name, pin = netlist.driver[net]
    for other, input_net in netlist.instances[name][1].items():
        if other != pin:
            cone_nets(netlist, input_net, seen)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of release 2.0")
    parser.add_argument("--liberty", required=True, help="folder of the cell Liberty files")
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--report", required=True, help="text report of every match")
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()

    print(f"eco_gate_nets: reading {args.netlist}")
    netlist = Netlist(read_netlist(args.netlist), read_functions(args.liberty))
    generator = random.Random(args.seed)
    missing = [register for register in list(REGISTERS.values()) + [ADDRESS.format(bit) for bit in range(2, 12)]
               if register not in netlist.instances]
    if missing:
        sys.exit(f"eco_gate_nets: registers missing from the netlist: {missing}")

    # Drive the address towards page 0 so that the decodes are exercised
    states = {}
    address = {}
    for bit in range(2, 12):
        word = generator.getrandbits(VECTORS)
        if bit >= 6:
            word &= generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS)
        address[bit] = word
        states[ADDRESS.format(bit)] = word
    register = {}
    for key, name in REGISTERS.items():
        register[key] = generator.getrandbits(VECTORS)
        states[name] = register[key]
    print(f"eco_gate_nets: simulating {len(netlist.instances)} cells on {VECTORS} vectors")
    values = netlist.simulate(states, generator)

    # Targets of the register file, in the interface's terms
    page0 = MASK
    for bit in range(6, 12):
        page0 &= ~address[bit]

    def word(number):
        result = MASK
        for bit in range(4):
            result &= address[bit + 2] if (number >> bit) & 1 else ~address[bit + 2]
        return result & MASK

    strobe = register["request"] & ~register["bin_request"] & register["write"] & page0 & word(1)
    targets = {
        "ctrl_select": (strobe | register["reset"]) & MASK,
        "page0_open": page0 & ~register["bin_request"] & MASK,
        "word1": word(1),
        "word2": word(2),
        "reset": register["reset"],
    }

    # Find every net of each function or its complement
    report = []
    found = {}
    for key, target in targets.items():
        true = sorted(net for net, value in values.items() if value == target)
        false = sorted(net for net, value in values.items() if value == ~target & MASK)
        found[key] = (true, false)
        report.append(f"{key}: {len(true)} nets true, {len(false)} complement: "
                      f"{' '.join(true[:6])} / {' '.join(false[:6])}")
        print(report[-1])
    # Check that each polarity that the edit takes exists
    for key, polarity in (("ctrl_select", 0), ("ctrl_select", 1), ("page0_open", 0), ("page0_open", 1),
                          ("word1", 0), ("word2", 1)):
        if not found[key][polarity]:
            report.append(f"FAIL {key}: no net of the {('true', 'complement')[polarity]} polarity")
            print(report[-1])

    # Take the inverted reset and the select nets at the D cells of the CTRL fields
    # These are the nets after any hold delay, since the D cell is the last gate before each register.
    ctrl_registers = [name for name in netlist.instances
                      if CTRL_FIELDS.match(name) and STATE.match(netlist.instances[name][0])]
    if len(ctrl_registers) != 18:
        sys.exit(f"eco_gate_nets: {len(ctrl_registers)} CTRL registers found, 18 expected")
    ctrl_cone = set()
    for name in ctrl_registers:
        cell, _ = netlist.driver[netlist.instances[name][1]["D"]]
        ctrl_cone.update(net for pin, net in netlist.instances[cell][1].items() if pin != "Y")
    reset_nets = [net for net in found["reset"][1] if net in ctrl_cone]
    report.append(f"ctrl reset: {len(ctrl_registers)} CTRL registers, inverted reset nets in their D logic: "
                  f"{' '.join(reset_nets)}")
    print(report[-1])
    select_nets = [net for net in found["ctrl_select"][0] if net in ctrl_cone]
    select_inverted = [net for net in found["ctrl_select"][1] if net in ctrl_cone]
    if not reset_nets or not select_nets or not select_inverted:
        report.append("FAIL ctrl: no reset or select net in the D logic of CTRL")
        print(report[-1])

    # Split each answer register's D cell into enable, hold and data terms
    answers = {}
    for bit in (19, 24, 29):
        name = ANSWER.format(bit)
        d_net = netlist.instances[name][1]["D"]
        cell, _ = netlist.driver[d_net]
        master, pins = netlist.instances[cell]
        hold = values[netlist.instances[name][1]["QN"]] ^ MASK
        chosen = None
        for pin, net in pins.items():
            if pin == "Y" or netlist.is_state(net):
                continue
            # The data term is the pin that, with every other term fixed, reaches D only through the enable
            for enable_pin, enable_net in pins.items():
                if enable_pin in ("Y", pin):
                    continue
                enable = values[enable_net]
                expected = (enable & values[net]) | (~enable & hold & MASK)
                if expected == values[d_net] and values[net] != values[d_net]:
                    chosen = (pin, net, enable_pin, enable_net)
                    break
            if chosen:
                break
        if chosen is None:
            report.append(f"FAIL answer_rdata[{bit}]: D of {master} is not enable ? data : hold")
            print(report[-1])
            continue
        answers[bit] = (cell,) + chosen
        report.append(f"answer_rdata[{bit}]: D cell {cell} ({master}), data on {chosen[0]} ({chosen[1]}), "
                      f"enable on {chosen[2]} ({chosen[3]})")
        print(report[-1])

    failed = any(line.startswith("FAIL") for line in report)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if failed:
        sys.exit("eco_gate_nets: FAIL, see " + args.report)

    # Write the nets for the edit
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_gate_nets.py from the routed netlist: do not edit\n")
        handle.write(f"set eco_nets(ctrl_select) {{{' '.join(select_nets)}}}\n")
        handle.write(f"set eco_nets(ctrl_select_n) {{{' '.join(select_inverted)}}}\n")
        handle.write(f"set eco_nets(ctrl_reset_n) {{{' '.join(reset_nets)}}}\n")
        for key in ("page0_open", "word1", "word2"):
            handle.write(f"set eco_nets({key}) {{{' '.join(found[key][0])}}}\n")
            handle.write(f"set eco_nets({key}_n) {{{' '.join(found[key][1])}}}\n")
        handle.write(f"set eco_nets(wdata19_n) {netlist.instances[REGISTERS['wdata19']][1]['QN']}\n")
        for bit, (cell, pin, net, enable_pin, enable_net) in answers.items():
            handle.write(f"set eco_answer({bit}) {{{cell} {pin} {net}}}\n")
        for key, name in GATES.items():
            handle.write(f"set eco_gate({key}) {{{name} ENA {netlist.instances[name][1]['ENA']}}}\n")
    print(f"eco_gate_nets: wrote {args.out}")


if __name__ == "__main__":
    main()
