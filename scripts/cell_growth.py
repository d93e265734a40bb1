#!/usr/bin/env python3
"""Cell growth of the top from synthesis to the routed layout"""

import argparse
import bisect
import collections
import glob
import math
import os
import re
import statistics
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FLOP = re.compile(r"^(DFF|SDF)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# Cells that the layout adds, by the names that each step gives them
INSERTED = [
    ("row-end taps", re.compile(r"^PHY_EDGE_ROW_")),
    ("row taps", re.compile(r"^TAP_TAPCELL_ROW_")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("slew and load repair", re.compile(r"^load_slew\d+$")),
    ("wire length repair", re.compile(r"^max_length\d+$")),
    ("long-wire buffers", re.compile(r"^wire\d+$")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split)\d+$")),
    ("timing repair remapped gates", re.compile(r"^remap\d+$")),
    ("timing repair clones", re.compile(r"^clone\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)_")),
    ("scan lockup latches", re.compile(r"^lockup_")),
    ("hold cells", re.compile(r"^hold\d+$")),
]

# Units of the top by the first part of their register names
UNITS = [
    (re.compile(r"^g_staging\[(\d+)\]"), "staging {}"),
    (re.compile(r"^g_index\["), "index FIFOs"),
    (re.compile(r"^u_tile_reader\."), "tile reader"),
    (re.compile(r"^u_tile_slice\."), "tile stream slice"),
    (re.compile(r"^u_tile_queue\."), "tile queue"),
    (re.compile(r"^u_shared_tlb\."), "shared TLB"),
    (re.compile(r"^u_invalidate\."), "invalidate"),
    (re.compile(r"^u_context_table\."), "context table"),
    (re.compile(r"^u_walk_port\."), "walk port"),
    (re.compile(r"^u_walk_queue\."), "walk queue"),
    (re.compile(r"^u_dealer\."), "dealer"),
    (re.compile(r"^(u_registers|u_ring_stop)\."), "register ring"),
    (re.compile(r"^(u_\w+_sync|u_hclk_divider)\.|^(divider_count|hclk_seen)\b"), "resets and clock divider"),
    (re.compile(r"^(top_active|lane_active_q|lane_pop)\b"), "lane status"),
]

# Flops that hold data words rather than state
STORAGE = [
    ("FIFO and buffer words", re.compile(
        r"\.g_entry\[\d+\]\.(g_lane\[\d+\]\.)?data\[|^u_tile_reader\.(fifo_(user|zero|last)|beat\d_(user|zero))\["
        r"|^u_tile_slice\.(spare|output)_(data|zero|last|user)(_n)?\["
        r"|^u_dealer\.in_data\[|^u_registers\.answer_data\[|^u_ring_stop\.ring_out_data\["
        r"|^u_walk_port\.(walk_req|response)_data\[|^u_walk_queue\.send_data\["
        r"|^g_staging\[\d+\]\.u_staging\.entry_address\[")),
    ("lookup tables", re.compile(
        r"^u_shared_tlb\.g_(entry|invalidate|response)\[\d+\]\.(stored|copy|response)_|^u_context_table\.g_pasid\["
        r"|^u_walk_queue\.g_slot\[\d+\]\.(request|answer)_|^u_dealer\.g_row_base\[")),
]


class CheckError(Exception):
    pass


def read_sizes(platform, macro_lefs):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if not paths:
        raise CheckError(f"no cell abstracts under {platform}/lef")
    sizes = {}
    macros = set()
    for path in paths + macro_lefs:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: missing")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    if path in macro_lefs:
                        macros.add(name)
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not macros and macro_lefs:
        raise CheckError("no MACRO in the block abstracts")
    return sizes, macros


def read_def(path, placed=False):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not match:
        raise CheckError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unread component entry {entry.strip()[:60]}")
        name = words[1].replace("\\", "")
        location = None
        if placed:
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if not found:
                raise CheckError(f"{path}: {name} is not placed")
            location = (int(found.group(1)) / scale, int(found.group(2)) / scale)
        components[name] = (words[2], location)
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {match.group(1)} declared")
    rows = []
    if placed:
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step = (int(value) for value in found.groups())
            rows.append((y / scale, x / scale, (x + count * step) / scale))
        if not rows:
            raise CheckError(f"{path}: no ROW statements")
    return components, rows


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        raise CheckError(f"{path}: expected one flat module")
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    for found in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = found.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            nets = [net.strip().replace("\\", "") for net in pin.group(2).strip("{}").split(",")]
            connections[pin.group(1)] = [net for net in nets if net and not re.match(r"^\d+'[bh]", net)]
        cells[name.replace("\\", "").strip()] = (master, connections)
    if not cells:
        raise CheckError(f"{path}: no cell instances read")
    return cells


def unit_of(name):
    for pattern, label in UNITS:
        found = pattern.search(name)
        if found:
            return label.format(*[group for group in found.groups() if group is not None][:1])
    return None


def attribute(cells, blocks):
    """Give each unnamed cell the unit of the nearest named cells it feeds, else of those that feed it"""
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            for net in nets:
                if master not in blocks and pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append(name)
    units = {}
    for name in cells:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    unknown = [name for name in cells
               if not name.startswith("_") and name not in units and cells[name][0] != "gdma_lane"]
    if unknown:
        raise CheckError(f"{len(unknown)} named cells of no known unit, such as {unknown[0]}")

    def spread(backward):
        current = {name: unit for name, unit in units.items()}
        while current:
            votes = collections.defaultdict(collections.Counter)
            for name, unit in current.items():
                master, connections = cells[name]
                for pin, nets in connections.items():
                    is_output = master not in blocks and pin in OUTPUT_PINS
                    if backward == is_output:
                        continue
                    for net in nets:
                        neighbours = [driver[net]] if backward and net in driver else loads[net] if not backward else []
                        for other in neighbours:
                            if other not in units and cells[other][0] not in blocks:
                                votes[other][unit] += 1
            current = {}
            for name, counter in votes.items():
                best = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
                units[name] = best
                current[name] = best

    spread(backward=True)
    spread(backward=False)
    for name, (master, _) in cells.items():
        if name not in units and master not in blocks:
            units[name] = "port to port logic"
    return units


def storage_kind(name):
    for label, pattern in STORAGE:
        if pattern.search(name):
            return label
    return "control"


def table(title, header, rows, formats):
    print(f"\n{title}")
    widths = [max(len(header[index]), *(len(format_(row[index])) for row in rows)) if rows else len(header[index])
              for index, format_ in enumerate(formats)]
    print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                    for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(format_(value).ljust(width) if index == 0 else format_(value).rjust(width)
                        for index, (value, format_, width) in enumerate(zip(row, formats, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="layout stages in flow order, the routed one last")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--tap-distance", type=float, default=30.0, help="um from any cell to a tap")
    args = parser.parse_args()

    text = str
    number = lambda value: f"{value:,}"
    area = lambda value: f"{value:,.1f}"
    percent = lambda value: f"{value:.2f}"
    try:
        stages = []
        for entry in args.stage:
            if "=" not in entry:
                raise CheckError(f"stage {entry} is not NAME=DEF")
            stages.append(entry.split("=", 1))
        sizes, blocks = read_sizes(args.platform, args.macro_lef)
        print(f"cell_growth: reading {args.synth}")
        synthesized = read_netlist(args.synth)
        layouts = {}
        for index, (stage, path) in enumerate(stages):
            print(f"cell_growth: reading {path}")
            layouts[stage] = read_def(path, placed=index == len(stages) - 1)
        final_stage = stages[-1][0]
        routed, rows = layouts[final_stage]

        def size(master, name):
            if master not in sizes:
                raise CheckError(f"no abstract for {master} of {name}")
            return sizes[master][0] * sizes[master][1]

        # Sort the routed cells by origin
        growth = collections.defaultdict(lambda: collections.Counter())
        growth_area = collections.defaultdict(float)
        resized = collections.Counter()
        resized_vt = collections.Counter()
        left_out = collections.Counter()
        for name, (master, _) in routed.items():
            if master in blocks:
                continue
            if PHYSICAL.match(master):
                left_out[master.split("_")[0]] += 1
                continue
            if name in synthesized:
                original = synthesized[name][0]
                if original == master:
                    label = "synthesized, unchanged"
                elif FLOP.match(original) and master.startswith("SDF"):
                    label = "synthesized flops, swapped for scan flops"
                else:
                    label = "synthesized, resized"
                    for stage, _ in stages:
                        if layouts[stage][0].get(name, (original,))[0] != original:
                            resized[stage] += 1
                            base = [re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell in (original, master)]
                            resized_vt[stage] += base[0] == base[1]
                            break
            else:
                label = next((label for label, pattern in INSERTED if pattern.match(name)), "other inserted cells")
            first = next(stage for stage, _ in stages if name in layouts[stage][0])
            growth[label][first] += 1
            growth_area[label] += size(master, name)
        removed = [name for name, (master, _) in synthesized.items() if master not in blocks and name not in routed]

        synth_cells = [(name, master) for name, (master, _) in synthesized.items() if master not in blocks]
        synth_area = sum(size(master, name) for name, master in synth_cells)
        routed_cells = sum(sum(counter.values()) for counter in growth.values())
        routed_area = sum(growth_area.values())
        order = ["synthesized, unchanged", "synthesized flops, swapped for scan flops", "synthesized, resized"] + \
            [label for label, _ in INSERTED] + ["other inserted cells"]
        rows_out = []
        for label in order:
            if label not in growth:
                continue
            counter = growth[label]
            rows_out.append([label, sum(counter.values())] + [counter[stage] for stage, _ in stages] +
                            [growth_area[label], 100.0 * growth_area[label] / routed_area])
        rows_out.append(["all but fill and decap", routed_cells] +
                        [sum(growth[label][stage] for label in growth) for stage, _ in stages] + [routed_area, 100.0])
        print(f"\ncell_growth: synthesis {len(synth_cells):,} cells, {synth_area:,.1f} um2; "
              f"{final_stage} {routed_cells:,} cells, {routed_area:,.1f} um2 "
              f"(x{routed_cells / len(synth_cells):.2f} cells, "
              f"x{routed_area / synth_area:.2f} area)")
        table("Cells of the routed top by origin, the stage whose layout first holds them, "
              "and their share of the cell and tap area",
              ["class", "cells"] + [f"in {stage}" for stage, _ in stages] + ["area_um2", "share_pct"],
              rows_out, [text, number] + [number] * len(stages) + [area, percent])
        print(f"\n{len(removed):,} synthesized cells are gone from the routed layout "
              f"(buffers removed or logic rebuilt), "
              f"{sum(left_out.values()):,} fill and decap cells left out")
        table("Synthesized cells resized, by the stage whose layout first shows the change",
              ["stage", "resized", "Vt only"], [[stage, resized[stage], resized_vt[stage]] for stage, _ in stages],
              [text, number, number])

        # Split the synthesized top by unit
        units = attribute(synthesized, blocks)
        summary = collections.defaultdict(lambda: collections.Counter())
        unit_area = collections.defaultdict(float)
        for name, master in synth_cells:
            unit = units[name]
            summary[unit]["cells"] += 1
            unit_area[unit] += size(master, name)
            if FLOP.match(master):
                summary[unit]["flops"] += 1
                summary[unit][storage_kind(name)] += 1
            elif SEQUENTIAL.match(master):
                summary[unit]["gates and latches"] += 1
        kinds = [label for label, _ in STORAGE] + ["control"]
        unit_rows = []
        for unit in sorted(summary, key=lambda unit: (-unit_area[unit], unit)):
            counter = summary[unit]
            unit_rows.append([unit, counter["cells"], counter["flops"]] + [counter[kind] for kind in kinds] +
                             [counter["gates and latches"], unit_area[unit], 100.0 * unit_area[unit] / synth_area])
        totals = [sum(row[index] for row in unit_rows) for index in range(2, 4 + len(kinds))]
        unit_rows.append(["all", len(synth_cells)] + totals +
                         [synth_area, 100.0])
        table("Synthesized cells of the top by unit (unnamed logic goes to the nearest named cells it feeds)",
              ["unit", "cells", "flops"] + kinds + ["clock gates", "area_um2", "share_pct"],
              unit_rows, [text, number, number] + [number] * len(kinds) + [number, area, percent])

        # Measure the taps row by row
        taps = collections.defaultdict(list)
        tap_width = None
        for name, (master, location) in routed.items():
            if TAP.match(master):
                if master not in sizes:
                    raise CheckError(f"no abstract for {master} of {name}")
                tap_width, tap_height = sizes[master]
                taps[location[1]].append(location[0] + tap_width / 2)
        if not taps:
            raise CheckError(f"no taps in the {final_stage} layout")
        for y in taps:
            taps[y].sort()
        pitches = []
        pieces = 0
        farthest = 0.0
        needed_with_ends = needed_inner = 0
        for y, start, end in rows:
            row_taps = taps.get(y, [])
            low = bisect.bisect_left(row_taps, start)
            high = bisect.bisect_right(row_taps, end)
            inside = row_taps[low:high]
            pieces += 1
            if not inside:
                raise CheckError(f"row piece at y {y:.3f} um from x {start:.3f} to {end:.3f} has no tap")
            gaps = [right - left for left, right in zip(inside, inside[1:])]
            pitches.extend(gaps)
            farthest = max(farthest, inside[0] - start, end - inside[-1], *(gap / 2 for gap in gaps))
            length = end - start
            needed_with_ends += 2 + max(0, math.ceil(length / (2 * args.tap_distance)) - 1)
            needed_inner += max(1, math.ceil(length / (2 * args.tap_distance)))
        tap_count = sum(len(positions) for positions in taps.values())
        per_row = [len(positions) for positions in taps.values()]
        print(f"\nTaps: {tap_count:,} in {len(taps):,} rows and {pieces:,} row pieces, "
              f"{statistics.mean(per_row):.1f} per row "
              f"(at most {max(per_row)}), {tap_count * tap_width * tap_height:,.1f} um2")
        print(f"Tap pitch within a row piece: median {statistics.median(pitches):.2f} um, "
              f"{sum(gap <= 15 for gap in pitches):,} of {len(pitches):,} gaps under 15 um, "
              f"largest {max(pitches):.2f} um")
        print(f"Farthest point of a row piece from a tap of its own row: {farthest:.2f} um, "
              f"against {args.tap_distance:g} um")
        print(f"A {args.tap_distance:g} um reach needs about {needed_with_ends:,} taps "
              f"with a tap at both ends of every piece, "
              f"or {needed_inner:,} with taps at most {2 * args.tap_distance:g} um apart and no end taps "
              f"(own row only; taps of the row that shares a well count too)")
    except CheckError as error:
        print(f"cell_growth: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
