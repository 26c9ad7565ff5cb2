#!/usr/bin/env python3
# Workload power by class, unit, clock domain, macro clock pin and register bank

import argparse
import collections
import csv
import os
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L", "rdata_out", "rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO = re.compile(r"^fake")
NO_POWER = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}

# Clock of each clock gate, by instance name, and of each port that carries a clock
GATE_CLOCKS = (("u_clocks.u_est_cg", "clk_est"), ("u_fft_cg", "clk_fft"), ("u_adapt_cg", "clk_adapt"))
GATE_CLOCKS += tuple((f"u_snap_{macro}.u_{kind}_cg", f"u_snap_{macro}.{kind}_clk") for macro in ("a0", "a1", "b0", "b1")
                     for kind in ("write", "read"))
GATE_CLOCKS += (("u_avg_a.u_cg", "u_avg_a.ram_clk"), ("u_avg_b.u_cg", "u_avg_b.ram_clk"))
PORT_CLOCKS = {"clk_dsp": "clk_dsp", "pclk": "pclk", "scan_clk": "scan_clk"}
NET_CLOCKS = {"clk_dsp_root": "clk_dsp", "pclk_root": "pclk"}

# Units by instance name prefix, ahead of the connectivity that places the unnamed cells
NAMED_UNITS = (
    (r"^u_fir_a\.", "FIR A"), (r"^u_fir_b\.", "FIR B"), (r"^u_taps_a\.", "taps A"), (r"^u_taps_b\.", "taps B"),
    (r"^u_clip_a\.", "clip counters"), (r"^u_clip_b\.", "clip counters"), (r"^u_snapshot\.", "snapshot control"),
    (r"^u_snap_..\.u_ram$", "snapshot macros"), (r"^u_fft_ram.\.u_ram$", "FFT working store"),
    (r"^u_avg_.\.u_ram$", "average macros"), (r"^u_fft\.", "FFT"), (r"^u_avg\.", "averager"),
    (r"^u_adapt\.", "adaptation engine"), (r"^u_est_ctrl\.", "loop control and registers"),
    (r"^u_apb\.", "APB and crossing"), (r"^u_clocks\.", "clock head and resets"), (r"^spare_", "spare cells"),
)


# Registers of each bank of the activity run, by instance name
BANK_REGISTERS = {
    "taps_a_shadow": r"^u_taps_a\.shadow\[", "taps_b_shadow": r"^u_taps_b\.shadow\[",
    "taps_a_active": r"^u_taps_a\.active\[", "taps_b_active": r"^u_taps_b\.active\[",
    "gain_stepped": r"^u_adapt\.stepped_gain", "gain_realized": r"^u_adapt\.realized_gain",
    "ctrl_registers": r"^u_est_ctrl\.(adapt_enable|bypass\[|avg_shift|spectra\[|deadband_shift|gate_off|target_power|"
                      r"band_mask)",
    "ctrl_counters": r"^u_est_ctrl\.(spectra_total|swap_total)", "ctrl_interval": r"^u_est_ctrl\.interval_",
    "apb_answer": r"^u_apb\.apb_prdata", "cdc_hold": r"^u_apb\.u_cdc\.held_",
    "cdc_capture": r"^u_apb\.u_cdc\.reg_(write|addr|wdata)", "cdc_answer": r"^u_apb\.u_cdc\.answer_",
    "avg_update": r"^u_avg\.update_", "snap_a_write_data": r"^u_snapshot\.snap_a_wdata",
    "snap_b_write_data": r"^u_snapshot\.snap_b_wdata", "snap_write_address": r"^u_snapshot\.word_address",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances of a flat Verilog netlist: name -> (master, {pin: [nets]})."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);\s*$", re.S | re.M)
    for found in statement.finditer(body):
        master, name, pins_text = found.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", pins_text):
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (master, pins)
    if len(instances) < 1000:
        fail(f"{path}: only {len(instances)} instances were read")
    return instances


def read_instances(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
        fail(f"{path} is not sign-off's instance power table")
    power = {}
    for number, row in enumerate(rows, 2):
        try:
            power[row["instance"]] = (row["cell"], *(float(row[key]) for key in ("internal_w", "switching_w",
                                                                                   "leakage_w", "total_w")))
        except (TypeError, ValueError):
            fail(f"{path} line {number} is not understood")
    return power


def read_activity(path):
    tables = collections.defaultdict(list)
    headers = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "header":
            headers[fields[1]] = fields[2:]
        elif fields[0] in headers:
            tables[fields[0]].append(dict(zip(headers[fields[0]], fields[1:])))
    for kind in ("clock", "macro_pin", "gated_pin", "snapshot_read", "average_cause", "bank", "loop", "run"):
        if not tables[kind]:
            fail(f"{path} has no {kind} lines")
    return tables


def read_pin_activity(path):
    """Transitions a second of every pin in sign-off's activity annotation."""
    rates = {}
    for line in open(path):
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if len(rates) < 1000:
        fail(f"{path}: only {len(rates)} pins have an activity")
    return rates


def clock_pin_energy(library, pin):
    """Energy of one transition of a macro clock pin in pJ, the mean of its rise and fall tables."""
    text = open(library).read()
    found = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
    if not found:
        fail(f"{library} has no pin {pin}")
    values = [float(value) for table in re.findall(r"(?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\"([^\"]*)\"",
                                                    found.group(1))
              for value in table.split(",")]
    if not values:
        fail(f"{library}: pin {pin} has no internal power")
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(1).lower() != "pf":
        fail(f"{library}: the energy unit is not pJ")
    return sum(values) / len(values)


def trace_clocks(instances):
    """Clock of every clock network cell and of every clock sink, from the clock ports through buffers and gates."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    network = {}
    sinks = {}
    data_loads = collections.Counter()
    queue = collections.deque((port, clock) for port, clock in PORT_CLOCKS.items())
    seen = set()
    while queue:
        net, clock = queue.popleft()
        if (net, clock) in seen:
            continue
        seen.add((net, clock))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if MACRO.match(master) or SEQUENTIAL.match(master):
                if pin in CLOCK_PINS:
                    sinks.setdefault(f"{name}/{pin}", clock)
                else:
                    data_loads[clock] += 1
                continue
            if master.startswith("ICG"):
                if pin != "CLK":
                    data_loads[clock] += 1
                    continue
                gated = next((label for prefix, label in GATE_CLOCKS if name.startswith(prefix)), f"gate {name}")
                network.setdefault(name, gated)
                for out in pins.get("GCLK", []):
                    queue.append((out, gated))
                continue
            if CLOCK_CELL.match(master) or name.startswith("u_clocks."):
                # A clock mux passes the functional clock; scan_clk does not toggle in the workload
                if clock == "scan_clk" and name in network:
                    continue
                network[name] = clock
                for out_pin, nets in pins.items():
                    if out_pin in OUTPUT_PINS:
                        for out in nets:
                            queue.append((out, clock))
                continue
            data_loads[clock] += 1
    return network, sinks, data_loads


def domain_of(clock):
    if clock.endswith(".write_clk"):
        return "clk_dsp"
    if clock.endswith((".read_clk", ".ram_clk")):
        return "clk_est"
    return {"clk_fft": "clk_est", "clk_adapt": "clk_est"}.get(clock, clock)


def attribute_units(instances, power, network):
    """Unit of every instance: by name, else by the named registers and macros that its outputs reach."""
    unit = {}
    for name in power:
        if name in network:
            unit[name] = f"clock network ({domain_of(network[name])})"
            continue
        for pattern, label in NAMED_UNITS:
            if re.match(pattern, name):
                unit[name] = label
                break
    for name, (master, _pins) in instances.items():
        if name not in unit and master.startswith("HB"):
            unit[name] = "hold delay cells"
    loads = collections.defaultdict(list)
    for name, (_master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)

    # Walk forward from each unplaced cell to the first cells that have a unit, and take the most common
    def reached(start):
        found = collections.Counter()
        queue = collections.deque([(start, 0)])
        visited = {start}
        while queue and sum(found.values()) < 16:
            name, depth = queue.popleft()
            _master, pins = instances[name]
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for load in loads.get(net, []):
                        if load in visited:
                            continue
                        visited.add(load)
                        if load in unit and not unit[load].startswith(("hold", "clock network")):
                            found[unit[load]] += 1
                        elif depth < 40:
                            queue.append((load, depth + 1))
        return found

    for name in instances:
        if name in unit or NO_POWER.match(instances[name][0]):
            continue
        found = reached(name)
        unit[name] = found.most_common(1)[0][0] if found else "ports and unplaced logic"
    return unit


def classify(name, master, network):
    if MACRO.match(master):
        return "macro"
    if name in network:
        return "clock network"
    if SEQUENTIAL.match(master):
        return "sequential"
    return "combinational"


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's instance power table")
    parser.add_argument("--netlist", required=True, help="the final netlist that the power was computed on")
    parser.add_argument("--activity", required=True, help="the workload's activity counts at the RTL")
    parser.add_argument("--pin-activity", required=True, help="sign-off's activity annotation of the netlist")
    parser.add_argument("--limits", required=True, help="the limits with the specification's macro powers")
    parser.add_argument("--libraries", required=True, help="the folder of the macros' Liberty views")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    for path in (options.instances, options.netlist, options.activity, options.pin_activity, options.limits):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    power = read_instances(options.instances)
    rates = read_pin_activity(options.pin_activity)
    instances = read_netlist(options.netlist)
    activity = read_activity(options.activity)
    limits = tomllib.load(open(options.limits, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{options.limits} gives no macro powers")
    missing = [name for name in power if name not in instances and not NO_POWER.match(power[name][0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    unpriced = [name for name, (master, _pins) in instances.items() if name not in power and not NO_POWER.match(master)]
    if unpriced:
        fail(f"{len(unpriced)} instances of the netlist have no power in the table, such as {unpriced[0]}")

    run = {row["figure"]: float(row["value"]) for row in activity["run"]}
    seconds = run["simulated_ns"] * 1e-9
    network, sinks, data_loads = trace_clocks(instances)
    unit = attribute_units(instances, power, network)
    lines = [f"Workload power of {options.instances} on {options.netlist}",
             f"Activity counts of {options.activity}: {run['simulated_ns']:.1f} ns, "
             f"{run['clk_dsp_cycles']:.0f} clk_dsp and {run['clk_est_cycles']:.0f} clk_est cycles"]

    # Classes
    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (master, internal, switching, leakage, total) in power.items():
        row = classes[classify(name, master, network)]
        for index, value in enumerate((internal, switching, leakage, total)):
            row[index] += value
        row[4] += 1
    macros = collections.Counter(master for master, *_rest in power.values() if MACRO.match(master))
    fixed = sum(macro_mw[master] * count for master, count in macros.items()) * 1e-3
    design_total = sum(row[3] for row in classes.values())
    lines += ["", "Power by class (mW): internal, switching, leakage, total, instances"]
    for name in ("clock network", "sequential", "combinational", "macro"):
        row = classes[name]
        lines.append(f"  {name:34} {mw(row[0])} {mw(row[1])} {mw(row[2])} {mw(row[3])} {row[4]:7d}")
    internal, switching, leakage = (sum(row[index] for row in classes.values()) for index in range(3))
    lines.append(f"  {'design (views and cells)':34} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(design_total)}")
    lines.append(f"  {'macro powers of the specification':34} {'':8} {'':8} {'':8} {mw(fixed)} "
                 f"({', '.join(f'{count} x {macro_mw[master]} mW' for master, count in sorted(macros.items()))})")
    lines.append(f"  {'workload total':34} {'':8} {'':8} {'':8} {mw(design_total + fixed)}")

    # Units
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (master, internal, switching, leakage, total) in power.items():
        if NO_POWER.match(master) and total == 0.0:
            continue
        row = units[unit.get(name, "ports and unplaced logic")]
        for index, value in enumerate((internal, switching, leakage, total)):
            row[index] += value
        row[4] += 1
    lines += ["", "Power by unit (mW): internal, switching, leakage, total, instances"]
    for name, row in sorted(units.items(), key=lambda item: -item[1][3]):
        lines.append(f"  {name:34} {mw(row[0])} {mw(row[1])} {mw(row[2])} {mw(row[3])} {row[4]:7d}")

    # Clock network by domain and by clock
    lines += ["", "Clock network by clock (mW): cells' internal, switching of the nets they drive, leakage, total, "
              "cells, sinks"]
    by_clock = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, clock in network.items():
        if name not in power:
            continue
        row = by_clock[clock]
        for index, value in enumerate(power[name][1:]):
            row[index] += value
        row[4] += 1
    sink_count = collections.Counter(sinks.values())
    for clock in sorted(by_clock, key=lambda item: (domain_of(item), item)):
        row = by_clock[clock]
        lines.append(f"  {clock:34} {mw(row[0])} {mw(row[1])} {mw(row[2])} {mw(row[3])} {row[4]:7d} "
                     f"{sink_count[clock]:7d}")
    if data_loads:
        lines.append("  clock nets that also reach data pins: "
                     + ", ".join(f"{clock} {count}" for clock, count in sorted(data_loads.items())))

    # Macro clock pins
    libraries = {}
    lines += ["", "Macro clock pins: clock, edges, enabled edges, share, energy a transition (pJ), pin power (mW), "
              "macro's view power (mW)"]
    pin_power = {}
    for row in activity["macro_pin"]:
        instance, pin = row["pin"].split(".")
        master = power[f"{instance}.u_ram"][0]
        library = libraries.setdefault(master, os.path.join(options.libraries, f"{master}.lib"))
        energy = clock_pin_energy(library, pin)
        edges = float(row["edges"])
        watts = 2 * edges * energy * 1e-12 / seconds
        pin_power[row["pin"]] = watts
        sink = f"{instance}.u_ram/{pin}"
        if sinks.get(sink) != NET_CLOCKS.get(row["clock"], row["clock"]):
            fail(f"{sink} is clocked by {sinks.get(sink)} in the netlist and by {row['clock']} in the activity run")
        lines.append(f"  {row['pin']:16} {row['clock']:13} {edges:8.0f} {float(row['enabled_edges']):8.0f} "
                     f"{100 * float(row['enabled_edges']) / edges:6.2f}% {energy:6.3f} {watts * 1e3:7.3f} "
                     f"{power[f'{instance}.u_ram'][4] * 1e3:7.3f}")
    for instance in sorted({row["pin"].split(".")[0] for row in activity["macro_pin"]}):
        view = power[f"{instance}.u_ram"]
        clocks = sum(watts for pin, watts in pin_power.items() if pin.startswith(instance + "."))
        lines.append(f"  {instance:16} view {view[4] * 1e3:.3f} mW: clock pins {clocks * 1e3:.3f}, data, address and "
                     f"outputs {(view[1] - clocks) * 1e3:.3f}, leakage {view[3] * 1e3:.3f}")
    total_pins = sum(pin_power.values())
    lines.append(f"  all twelve clock pins {total_pins * 1e3:.3f} mW")
    lines += ["", "Gated macro clock pins: enable register, edges, enabled cycles, windows of the enable register, "
              "edges in the clk_est reset or clear without an access"]
    for row in activity["gated_pin"]:
        lines.append(f"  {row['pin']:16} {row['open_register']:26} {float(row['edges']):8.0f} "
                     f"{float(row['enabled_cycles']):8.0f} {float(row['windows']):8.0f} {row['reset_clear_edges']:>8}")
    lines += ["", "Snapshot reads: stage 0 read edges of the FFT, the macro's own reads, share of its clock edges"]
    edges_of = {row["pin"]: float(row["edges"]) for row in activity["macro_pin"]}
    for row in activity["snapshot_read"]:
        own = float(row["own_read_edges"])
        lines.append(f"  {row['pin']:16} {float(row['stage0_read_edges']):8.0f} {own:8.0f} "
                     f"{100 * own / edges_of[row['pin']]:6.2f}%  ({row['rule']})")
    lines += ["", "Average macro accesses by cause: " + ", ".join(activity["average_cause"][0])]
    for row in activity["average_cause"]:
        lines.append("  " + "  ".join(f"{value}" for value in row.values()))

    # Register banks
    # The clock share of a flop is the power of flops of its master and clock whose output stays nearly still
    flops = {name: power[name] for name in power if SEQUENTIAL.match(power[name][0])}
    still = collections.defaultdict(list)
    for name, (master, _internal, _switching, _leakage, total) in flops.items():
        clock_rate = rates.get(f"{name}.CLK", 0.0)
        output_rate = rates.get(f"{name}.QN", rates.get(f"{name}.Q"))
        if clock_rate > 0 and output_rate is not None and output_rate < 1e-4 * clock_rate:
            still[(master, round(clock_rate / 1e6))].append(total)
    lines += ["", "Register banks: bits, clock, edges, load edges, load duty, flops, their power and its clock "
              "share (mW)"]
    for row in activity["bank"]:
        edges = float(row["edges"])
        load = float(row["load_edges"]) if row["load_edges"] not in ("", "-") else 0.0
        pattern = BANK_REGISTERS.get(row["name"])
        members = [name for name in flops if pattern and re.match(pattern, name)]
        bank_power = sum(flops[name][4] for name in members)
        clock_share = 0.0
        for name in members:
            samples = sorted(still.get((flops[name][0], round(rates.get(f"{name}.CLK", 0.0) / 1e6)), []))
            clock_share += samples[len(samples) // 2] if samples else 0.0
        found = f"{len(members):5d} {mw(bank_power)} {mw(clock_share)}" if members else "    -        -        -"
        lines.append(f"  {row['name']:20} {row['bits']:>4} {row['clock']:13} {edges:8.0f} {load:8.0f} "
                     f"{100 * load / edges:6.2f}% {found}")
    lines.append("  The clock share is the median power of still flops of the same master and clock, times the "
                 "bank's flops.")

    # Loop events
    lines += ["", "Loop events: " + ", ".join(activity["loop"][0])]
    for row in activity["loop"]:
        lines.append("  " + "  ".join(row.values()))
    lines.append(f"  FFT busy {run['fft_busy_clk_est_cycles']:.0f} and engine busy "
                 f"{run['engine_busy_clk_est_cycles']:.0f} of {run['clk_est_cycles']:.0f} clk_est cycles")

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "power.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "units.tsv"), "w") as handle:
        for name, clock_unit in sorted(unit.items()):
            handle.write(f"{name}\t{clock_unit}\n")
    print("\n".join(lines))
    print(f"Power breakdown written to {os.path.join(options.out, 'power.txt')}")


if __name__ == "__main__":
    main()
