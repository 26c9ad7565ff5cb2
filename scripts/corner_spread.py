#!/usr/bin/env python3
"""Corner spread of the kit's cells, for the macro derates"""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

# Cells, arcs and the libraries they come from
# Each entry: library family and Vt, cell, output or constrained pin, related pin, table kinds
ARCS = [
    ("SEQ", "LVT", "DFFHQNx1_ASAP7_75t_L", "QN", "CLK", "delay"),
    ("SEQ", "RVT", "DFFHQNx1_ASAP7_75t_R", "QN", "CLK", "delay"),
    ("INVBUF", "RVT", "BUFx2_ASAP7_75t_R", "Y", "A", "delay"),
    ("SEQ", "LVT", "DFFHQNx1_ASAP7_75t_L", "D", "CLK", "setup"),
    ("SEQ", "LVT", "DFFHQNx1_ASAP7_75t_L", "D", "CLK", "hold"),
    ("SEQ", "RVT", "DFFHQNx1_ASAP7_75t_R", "D", "CLK", "setup"),
    ("SEQ", "RVT", "DFFHQNx1_ASAP7_75t_R", "D", "CLK", "hold"),
]
CORNERS = ("SS", "TT", "FF")

# Operating region of the 7 x 7 tables: input slew 10 to 80 ps, load 1.44 to 11.52 fF
REGION = range(1, 5)

# OCV that every timing run adds on top, early and late
OCV = 0.05

# Sign-off's least derate on a typical-only view
FLOOR = 0.10


def library_text(platform, family, vt, corner):
    folder = Path(platform) / "lib" / "NLDM"
    found = sorted(folder.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*"))
    if not found:
        sys.exit(f"FAIL library: no {family} {vt} {corner} Liberty in {folder}")
    path = found[0]
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return path.name, handle.read()


def block(text, head, start=0):
    """Text of the group that begins with head, from its brace to the matching one"""
    at = text.find(head, start)
    if at < 0:
        return None
    depth = 0
    for index in range(text.index("{", at), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[at:index + 1]
    return None


def tables(text, cell, pin, related, kind):
    """Values of every table of one arc, by table name"""
    cell_text = block(text, f"cell ({cell})")
    if cell_text is None:
        sys.exit(f"FAIL arc: no cell {cell}")
    pin_text = block(cell_text, f"pin ({pin})")
    if pin_text is None:
        sys.exit(f"FAIL arc: no pin {pin} on {cell}")
    found = {}
    position = 0
    while True:
        timing = block(pin_text, "timing ()", position)
        if timing is None:
            break
        position = pin_text.find("timing ()", position) + len(timing)
        if not re.search(rf'related_pin\s*:\s*"?{related}"?\s*;', timing):
            continue
        timing_type = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
        wanted = {"delay": timing_type in ("rising_edge", "combinational"),
                  "setup": timing_type == "setup_rising", "hold": timing_type == "hold_rising"}[kind]
        if not wanted:
            continue
        names = ("cell_rise", "cell_fall") if kind == "delay" else ("rise_constraint", "fall_constraint")
        for name in names:
            table = block(timing, f"{name} (")
            if table is None:
                continue
            numbers = re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1)
            found[name] = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", numbers)]
    if not found:
        sys.exit(f"FAIL arc: no {kind} table from {related} to {pin} on {cell}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    options = parser.parse_args()

    # Read each arc at every corner and take its ratio to TT, entry by entry
    texts = {}
    spread = {"delay": {"SS": [], "FF": []}, "check": {"SS": [], "FF": []}}
    print(f"{'cell':24} {'arc':14} {'kind':6} {'SS/TT':>13} {'FF/TT':>13}")
    for family, vt, cell, pin, related, kind in ARCS:
        values = {}
        for corner in CORNERS:
            key = (family, vt, corner)
            if key not in texts:
                texts[key] = library_text(options.platform, family, vt, corner)[1]
            values[corner] = tables(texts[key], cell, pin, related, kind)
        row = {}
        for corner in ("SS", "FF"):
            ratios = []
            for name, typical in values["TT"].items():
                other = values[corner][name]
                if len(typical) != 49 or len(other) != 49:
                    sys.exit(f"FAIL arc: {cell} {name} is not a 7 x 7 table")
                for row_index in REGION:
                    for column in REGION:
                        base = typical[row_index * 7 + column]
                        # Entries near zero give no meaningful ratio
                        if abs(base) >= 1.0:
                            ratios.append(other[row_index * 7 + column] / base)
            if not ratios:
                sys.exit(f"FAIL arc: no usable entry on {cell} {kind}")
            row[corner] = (min(ratios), max(ratios))
            spread["delay" if kind == "delay" else "check"][corner].extend(ratios)
        print(f"{cell:24} {related + '->' + pin:14} {kind:6} "
              f"{row['SS'][0]:5.3f}-{row['SS'][1]:5.3f} {row['FF'][0]:5.3f}-{row['FF'][1]:5.3f}")

    # Derive the macro derates: the wider of sign-off's floor and the spread with OCV on top
    delay_ss = max(spread["delay"]["SS"])
    delay_ff = min(spread["delay"]["FF"])
    print(f"\nDelay spread: SS/TT {min(spread['delay']['SS']):.3f} to {delay_ss:.3f}, "
          f"FF/TT {delay_ff:.3f} to {max(spread['delay']['FF']):.3f}")
    print(f"Check spread: SS/TT {min(spread['check']['SS']):.3f} to {max(spread['check']['SS']):.3f}, "
          f"FF/TT {min(spread['check']['FF']):.3f} to {max(spread['check']['FF']):.3f}")
    late_ss = math.ceil(max(1 + FLOOR, delay_ss * (1 + OCV)) * 100) / 100
    early_ff = math.floor(min(1 - FLOOR, delay_ff * (1 - OCV)) * 100) / 100
    derates = {
        "SS": (1 - FLOOR, late_ss, late_ss),
        "TT": (1 - FLOOR, 1 + FLOOR, 1 + FLOOR),
        "FF": (early_ff, 1 + FLOOR, 1 + FLOOR),
    }
    print(f"\n{'corner':6} {'delay early':>11} {'delay late':>10} {'checks':>6}")
    for corner, (early, late, check) in derates.items():
        print(f"{corner:6} {early:11.2f} {late:10.2f} {check:6.2f}")


if __name__ == "__main__":
    main()
