#!/usr/bin/env python3
"""Hold cell area and SLVT share of a routed block"""

import argparse
import glob
import os
import re
import sys

# Cells that carry no logic and are left out of the standard-cell area
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# Hold buffers as the timing repair names them, and the kit's delay cells by master
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB\d")


class CheckError(Exception):
    pass


def read_sizes(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if not paths:
        raise CheckError(f"no cell abstracts under {platform}/lef")
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_macros(paths):
    macros = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: missing")
        with open(path) as handle:
            found = {line.split()[1] for line in handle if line.startswith("MACRO ")}
        if not found:
            raise CheckError(f"{path}: no MACRO")
        macros |= found
    return macros


def read_components(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unread component entry {entry.strip()[:60]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {match.group(1)} declared")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold-limit", type=float, default=8.0, help="percent of standard-cell area")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="abstracts of macros, left out of the cell area")
    args = parser.parse_args()

    try:
        print(f"hold_area: reading {args.def_file}")
        sizes = read_sizes(args.platform)
        macros = read_macros(args.macro_lef)
        components = read_components(args.def_file)

        # Sum the areas
        cell_area = hold_area = 0.0
        cells = hold_cells = slvt_cells = macro_cells = 0
        for name, master in components:
            if master in macros:
                macro_cells += 1
                continue
            if master not in sizes:
                raise CheckError(f"no abstract for {master} of {name}")
            if PHYSICAL.match(master):
                continue
            area = sizes[master]
            cells += 1
            cell_area += area
            if master.endswith("_SL"):
                slvt_cells += 1
            if HOLD_NAME.match(name) or DELAY_MASTER.match(master):
                hold_cells += 1
                hold_area += area
        if cells == 0:
            raise CheckError("no standard cells")
        if macro_cells:
            print(f"hold_area: {macro_cells} macros left out of the standard-cell area")
    except CheckError as error:
        print(f"hold_area: FAIL: {error}")
        return 1

    # Judge the shares
    hold_share = 100.0 * hold_area / cell_area
    slvt_share = 100.0 * slvt_cells / cells
    failed = 0
    for share, limit, text in (
        (hold_share, args.hold_limit,
         f"hold cells {hold_share:.2f}% of standard-cell area ({hold_cells} cells, {hold_area:.1f} of {cell_area:.1f} um2)"),
        (slvt_share, args.slvt_limit, f"SLVT {slvt_share:.2f}% of {cells} cells"),
    ):
        ok = share <= limit
        failed += not ok
        print(f"hold_area: {'pass' if ok else 'FAIL'}: {text}, limit {limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
