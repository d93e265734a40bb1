#!/usr/bin/env python3
"""Top power by cell group"""

import argparse
import re
import sys

# Cell kinds by master and instance name
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^(gdma_lane|fakeram)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv)")
LAYOUT_BUFFER = {
    "timing repair": re.compile(r"^rebuffer\d+$"),
    "port buffers": re.compile(r"^(input|output)\d+$"),
    "hold cells": re.compile(r"^hold\d+$"),
    "slew and load repair": re.compile(r"^(wire|max_length|max_cap|load_slew|split|remap)\w*\d+$"),
}
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class ReportError(Exception):
    pass


def group_of(name, cell):
    if MACRO.match(cell):
        return "lanes" if cell == "gdma_lane" else "SRAMs"
    if CLOCK_NAME.match(name):
        return "clock tree"
    for group, pattern in LAYOUT_BUFFER.items():
        if pattern.match(name):
            return group
    if REGISTER.match(cell):
        return "registers"
    return "other logic"


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ReportError(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(COLUMNS):
                raise ReportError(f"{path}:{number}: {len(words)} columns in '{line.strip()}'")
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: a power is not a number in '{line.strip()}'")
            rows.append((words[0], words[1], *values))
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("--units", nargs="*", default=[], help="top units whose registers and clock gates to list")
    args = parser.parse_args()
    try:
        rows = read_instances(args.instances)
    except (OSError, ReportError) as error:
        print(f"power_groups: FAIL: {error}")
        return 1

    # Add up each group, and the standard cells' leakage by Vt
    totals = {}
    counts = {}
    leakage = {}
    cell_total = 0.0
    for name, cell, internal, switching, leak, total in rows:
        if PHYSICAL.match(cell):
            continue
        group = group_of(name, cell)
        totals[group] = totals.get(group, 0.0) + total
        counts[group] = counts.get(group, 0) + 1
        if group in ("lanes", "SRAMs"):
            continue
        cell_total += total
        match = VT.search(cell)
        if not match:
            print(f"power_groups: FAIL: standard cell {name} of master {cell} has no Vt suffix")
            return 1
        leakage[match.group(1)] = leakage.get(match.group(1), 0.0) + leak

    # Print the top's own groups in milliwatts
    # The lanes' and SRAMs' power comes from their own figures in the sign-off report, not from this table.
    if counts.get("lanes", 0) != 8 or counts.get("SRAMs", 0) != 20:
        print(f"power_groups: FAIL: {counts.get('lanes', 0)} lanes and {counts.get('SRAMs', 0)} SRAMs, expected 8 and 20")
        return 1
    print(f"power_groups: {'group':22s} {'cells':>8s} {'mW':>9s}")
    for group in ["registers", "clock tree", *LAYOUT_BUFFER, "other logic"]:
        print(f"power_groups: {group:22s} {counts.get(group, 0):8d} {1e3 * totals.get(group, 0.0):9.3f}")
    print(f"power_groups: {'top standard cells':22s} {'':8s} {1e3 * cell_total:9.3f}")
    # List the registers and clock gates of the named units
    for unit in args.units:
        flops = [row for row in rows if row[0].startswith(unit + ".") and REGISTER.match(row[1]) and not row[1].startswith("ICG")]
        gates = [row for row in rows if row[0].startswith(unit + ".") and row[1].startswith("ICG")]
        if not flops:
            print(f"power_groups: FAIL: no register of unit {unit}")
            return 1
        print(f"power_groups: unit {unit}: {len(flops)} registers {1e3 * sum(row[5] for row in flops):.3f} mW, "
              f"{len(gates)} clock gates {1e3 * sum(row[5] for row in gates):.3f} mW")
    all_leakage = sum(leakage.values())
    shares = ", ".join(f"{vt}VT {1e3 * leakage.get(vt, 0.0):.3f}" for vt in ("SL", "L", "R"))
    print(f"power_groups: standard-cell leakage {1e3 * all_leakage:.3f} mW ({shares})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
