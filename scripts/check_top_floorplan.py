#!/usr/bin/env python3
"""Top floorplan and scan check"""

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lane_floorplan import Checker, CheckError, core_box, read_def, read_lef_macros  # noqa: E402

LANES = 8
WEST_PORTS = ("idx_*", "walk_*", "ring_*", "scan_*", "rclk", "erst_n", "mrst_n", "rrst_n")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    for key in ("utilization", "channel_limit", "south_strip", "macro_halo", "top_layer", "signal_layers",
                "scan_chains", "lane_chain_clocks", "lockup_master", "sync_first_stage"):
        if key not in settings:
            raise CheckError(f"{path}: no setting {key}")
    return settings


def number(name, position=0):
    numbers = re.findall(r"\d+", name)
    if len(numbers) <= position:
        raise CheckError(f"{name}: no number at position {position}")
    return int(numbers[position]) if position >= 0 else int(numbers[position])


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["at"]
    return (x, y, x + width, y + height)


def blocks_of(design, master):
    found = {name: component for name, component in design["components"].items() if component["master"] == master}
    for name, component in found.items():
        if component["at"] is None:
            raise CheckError(f"{name} is not placed")
    return found


ORIENTATIONS = {}


def orientation(design_path, name):
    """The DEF orientation of a component, which the shared reader leaves out"""
    if design_path not in ORIENTATIONS:
        found = {}
        with open(design_path) as handle:
            for line in handle:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\S+)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = match.group(2)
        ORIENTATIONS[design_path] = found
    if name not in ORIENTATIONS[design_path]:
        raise CheckError(f"{design_path}: no orientation for {name}")
    return ORIENTATIONS[design_path][name]


def check_utilization(checker, design, macros, settings, row_height):
    x0, y0, x1, y1 = core_box(design)
    core_area = (x1 - x0) * (y1 - y0 + row_height)
    area = 0.0
    for name, component in design["components"].items():
        size = macros.get(component["master"], {}).get("size")
        if size is None:
            raise CheckError(f"no abstract for {component['master']} of {name}")
        area += size[0] * size[1]
    utilization = area / core_area
    target = float(settings["utilization"])
    checker.report(abs(utilization - target) <= 0.005,
                   f"utilization at the floorplan {100 * utilization:.2f}% (target {100 * target:.0f}%, within 0.5 points)")


def check_lanes(checker, design, path, macros, settings):
    lanes = blocks_of(design, "gdma_lane")
    checker.report(len(lanes) == LANES, f"{len(lanes)} lanes")
    by_number = sorted(lanes.items(), key=lambda item: number(item[0]))
    boxes = [box(component, macros) for _, component in by_number]
    rows = {round(lane_box[1], 3) for lane_box in boxes}
    checker.report(len(rows) == 1, f"lanes in one row at y {sorted(rows)}")
    strip = min(rows) - design["die"][1]
    wanted = float(settings["south_strip"])
    checker.report(wanted - 0.5 <= strip <= wanted + 1.0, f"south strip {strip:.2f} um (about {wanted:.0f} um)")
    order = [lane_box[0] for lane_box in boxes]
    checker.report(order == sorted(order), "lane 0 at the west, lanes in order eastwards")
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
    limit = float(settings["channel_limit"])
    checker.report(all(0 <= gap <= limit for gap in gaps),
                   f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um (limit {limit:.0f})")
    turned = [f"{name} {orientation(path, name)}" for name, _ in by_number if orientation(path, name) not in ("N", "FN")]
    checker.report(not turned, f"lanes R0 or MY only{': ' + ', '.join(turned) if turned else ''}")
    return boxes


def check_srams(checker, design, path, macros, lane_boxes):
    staging = blocks_of(design, "fakeram_256x128")
    ways = blocks_of(design, "fakeram7_128x64")
    checker.report(len(staging) == 2 * LANES and len(ways) == 4, f"{len(staging)} staging SRAMs, {len(ways)} TLB ways")
    wrong = []
    for name, component in staging.items():
        lane = number(name)
        x0, y0, x1, y1 = box(component, macros)
        lane_x0, _, lane_x1, lane_y1 = lane_boxes[lane]
        if not (lane_x0 - 0.1 <= x0 and x1 <= lane_x1 + 0.1 and y0 > lane_y1):
            wrong.append(f"{name} not above lane {lane}")
        # A pin edge faces the middle of the lane: the west SRAM mirrored, the east one not.
        west = (x0 + x1) / 2 < (lane_x0 + lane_x1) / 2
        if orientation(path, name) != ("FN" if west else "N"):
            wrong.append(f"{name} {orientation(path, name)} on the {'west' if west else 'east'} side")
    centre = (lane_boxes[3][2] + lane_boxes[4][0]) / 2
    way_boxes = {name: box(component, macros) for name, component in ways.items()}
    cluster_x = (min(b[0] for b in way_boxes.values()) + max(b[2] for b in way_boxes.values())) / 2
    if abs(cluster_x - centre) > 1.0:
        wrong.append(f"TLB cluster centred at x {cluster_x:.2f}, lanes 3 and 4 meet at {centre:.2f}")
    for name, way_box in way_boxes.items():
        west = (way_box[0] + way_box[2]) / 2 < cluster_x
        if orientation(path, name) != ("FN" if west else "N"):
            wrong.append(f"{name} {orientation(path, name)} in the {'west' if west else 'east'} column")
    for line in wrong[:10]:
        print(f"  {line}")
    checker.report(not wrong, "SRAMs above their lanes, R0 or MY, pin edges facing their logic")


def check_pins(checker, design, settings, lane_boxes):
    x0, y0, x1, y1 = design["die"]
    top_level = int(settings["top_layer"][1:])
    wrong = []
    signals = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        if pin["at"] is None or pin["layer"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        edges = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        edge = min(edges, key=edges.get)
        span = None
        if name.startswith("tile_"):
            expected = "north"
            match = re.match(r"tile_t(data|keep)\[(\d+)\]", name)
            if match:
                span = lane_boxes[int(match.group(2)) // (128 if match.group(1) == "data" else 16)]
        elif re.match(r"mem\d_", name):
            expected = "south"
            span = lane_boxes[int(name[3])]
        elif name in ("eclk", "mclk"):
            expected = "south"
            span = (lane_boxes[3][2], 0, lane_boxes[4][0], 0)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PORTS):
            expected = "west"
        else:
            wrong.append(f"{name} has no planned edge")
            continue
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge, expected {expected}")
        elif span and not span[0] - 0.1 <= x <= span[2] + 0.1:
            wrong.append(f"{name} at x {x:.2f}, outside {span[0]:.2f} to {span[2]:.2f}")
        if int(pin["layer"][1:]) > top_level:
            wrong.append(f"{name} on {pin['layer']}, above {settings['top_layer']}")
    if signals == 0:
        raise CheckError("no signal pins")
    for line in wrong[:10]:
        print(f"  {line}")
    checker.report(not wrong, f"{signals} signal pins on their edges and layers ({len(wrong)} wrong)")


def check_layers(checker, design, settings, limits_path):
    top = settings["top_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    with open(limits_path) as handle:
        match = re.search(r'^top_layer\s*=\s*"(\w+)"', handle.read(), re.M)
    if not match:
        raise CheckError(f"{limits_path}: no top_layer")
    checker.report(top == match.group(1) == signal_top,
                   f"routing layers {settings['signal_layers']}, top layer {top} (limit {match.group(1)})")
    above = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > int(top[1:]))
    checker.report(top in design["special_layers"] and not above,
                   f"power grid on {' '.join(sorted(design['special_layers']))}")


def check_keepouts(checker, design, macros, settings):
    halo = float(settings["macro_halo"])
    blocks = [box(component, macros) for component in design["components"].values()
              if component["at"] and macros[component["master"]].get("block")]
    close = []
    for name, component in design["components"].items():
        if component["at"] is None:
            close.append(f"{name} unplaced")
            continue
        if macros[component["master"]].get("block"):
            continue
        x0, y0, x1, y1 = box(component, macros)
        for bx0, by0, bx1, by1 in blocks:
            if x1 > bx0 - halo + 0.01 and x0 < bx1 + halo - 0.01 and y1 > by0 - halo + 0.01 and y0 < by1 + halo - 0.01:
                close.append(f"{name} within {halo} um of a block")
                break
    for line in close[:10]:
        print(f"  {line}")
    checker.report(not close, f"no cell within the {halo} um halo of {len(blocks)} blocks")


def index_pins(design, macros):
    inputs = {name: {} for name in design["components"]}
    readers = {}
    outputs = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner == "PIN":
                continue
            direction = macros[design["components"][owner]["master"]]["pins"].get(pin)
            if direction == "INPUT":
                inputs[owner][pin] = net
                readers.setdefault(net, []).append((owner, pin))
            elif direction == "OUTPUT":
                outputs.setdefault(owner, {})[pin] = net
    return inputs, readers, outputs


def follow(design, macros, readers, outputs, net, out_net):
    """Scan inputs and the scan output reached from a net through cells of one input and one output"""
    found = []
    reaches_port = False
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        reaches_port = reaches_port or net == out_net
        for owner, pin in readers.get(net, []):
            pins = macros[design["components"][owner]["master"]]["pins"]
            if pin == "SI":
                found.append(owner)
            elif list(pins.values()).count("INPUT") == 1 and len(outputs.get(owner, {})) == 1:
                pending.extend(outputs[owner].values())
    return found, reaches_port


def clock_of(design, macros, inputs, net):
    """The clock port or the divided clock behind a clock pin, through buffers, inverters and gates"""
    for _ in range(24):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                return pin
        driver = None
        for owner, pin in design["nets"].get(net, []):
            master = design["components"].get(owner, {}).get("master")
            if master and macros[master]["pins"].get(pin) == "OUTPUT":
                driver = owner
        if driver is None:
            return None
        if driver.endswith("u_hclk_gate"):
            return "hclk"
        pins = inputs[driver]
        if "CLK" in pins:
            net = pins["CLK"]
        elif len(pins) == 1:
            net = next(iter(pins.values()))
        else:
            return None
    return None


def check_top_chains(checker, design, macros, settings, chains_path, inputs, readers, outputs):
    if not os.path.isfile(chains_path):
        raise CheckError(f"{chains_path}: missing")
    recorded = {}
    with open(chains_path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                recorded[int(match.group(1))] = (match.group(2), int(match.group(3)))
    planned = settings["scan_chains"].split()
    planned = {int(planned[i]): planned[i + 1] for i in range(0, len(planned), 2)}
    scan_flops = {name for name, pins in inputs.items() if "SI" in pins}
    on_chains = 0
    for chain, clock in sorted(planned.items()):
        port_net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        if port_net is None or out_net is None:
            checker.report(False, f"chain {chain}: no scan ports")
            continue
        net = port_net
        order = []
        clocks = set()
        ends = False
        while net is not None:
            found, ends = follow(design, macros, readers, outputs, net, out_net)
            if len(found) != 1 or found[0] in order:
                break
            order.append(found[0])
            clocks.add(clock_of(design, macros, inputs, inputs[found[0]].get("CLK")))
            net = outputs.get(found[0], {}).get("QN")
        on_chains += len(order)
        problems = []
        if not ends:
            problems.append("does not reach its scan output")
        if clocks != {clock}:
            problems.append(f"clocks {sorted(str(name) for name in clocks)}")
        if order and fnmatch.fnmatchcase(order[-1], settings["sync_first_stage"]):
            problems.append(f"ends on synchronizer first stage {order[-1]}")
        if recorded.get(chain) != (clock, len(order)):
            problems.append(f"recorded as {recorded.get(chain)}")
        checker.report(not problems, f"chain {chain} on {clock}, {len(order)} flops" +
                       (f": {'; '.join(problems)}" if problems else ""))
    checker.report(on_chains == len(scan_flops) and len(scan_flops) > 0,
                   f"{on_chains} of {len(scan_flops)} top scan flops on the chains")


def check_lane_chains(checker, design, macros, settings, inputs, readers, outputs):
    clocks = settings["lane_chain_clocks"].split()
    latch_master = settings["lockup_master"]
    pin_owner = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            pin_owner.setdefault(net, []).append((owner, pin))
    lanes = {number(name): name for name, component in design["components"].items()
             if component["master"] == "gdma_lane"}
    wrong = []
    for lane, lane_name in sorted(lanes.items()):
        for chain, clock in enumerate(clocks):
            bit = 4 * lane + chain
            lane_in = inputs[lane_name].get(f"scan_in[{chain}]") if lane_name in inputs else None
            port_in = design["pins"].get(f"scan_in[{bit}]", {}).get("net")
            if lane_in is None or port_in is None:
                wrong.append(f"lane {lane} chain {chain}: scan input unconnected")
                continue
            _, reaches = follow(design, macros, readers, outputs, port_in, lane_in)
            if not reaches:
                wrong.append(f"scan_in[{bit}] does not reach {lane_name}/scan_in[{chain}]")
            latches = []
            pending = [outputs.get(lane_name, {}).get(f"scan_out[{chain}]")]
            while pending:
                for owner, pin in readers.get(pending.pop(), []):
                    master = design["components"][owner]["master"]
                    if master == latch_master and pin == "D":
                        latches.append(owner)
                    elif list(macros[master]["pins"].values()).count("INPUT") == 1 and len(outputs.get(owner, {})) == 1:
                        pending.extend(outputs[owner].values())
            if len(latches) != 1:
                wrong.append(f"{lane_name}/scan_out[{chain}] feeds {len(latches)} lockup latches")
                continue
            latch = latches[0]
            port_out = design["pins"].get(f"scan_out[{bit}]", {}).get("net")
            _, reaches = follow(design, macros, readers, outputs, outputs.get(latch, {}).get("Q"), port_out)
            if not reaches:
                wrong.append(f"{latch} does not drive scan_out[{bit}]")
            latch_clock = clock_of(design, macros, inputs, inputs[latch].get("CLK"))
            if latch_clock != clock:
                wrong.append(f"{latch} clocked by {latch_clock}, its chain by {clock}")
    for line in wrong[:10]:
        print(f"  {line}")
    checker.report(len(lanes) == LANES and not wrong,
                   f"{LANES * len(clocks)} lane chains through lockup latches ({len(wrong)} faults)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/gdma.limits.toml")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    checker = Checker()
    try:
        print("check: reading settings and abstracts")
        settings = read_settings(args.settings)
        cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        macros = read_lef_macros(cell_lefs)
        blocks = read_lef_macros(args.lef)
        for block in blocks.values():
            block["block"] = True
        macros.update(blocks)
        row_height = macros["TAPCELL_ASAP7_75t_R"]["size"][1]
        print(f"check: reading {args.floorplan}")
        floorplan = read_def(args.floorplan)
        check_utilization(checker, floorplan, macros, settings, row_height)
        print(f"check: reading {args.placed}")
        placed = read_def(args.placed)
        lane_boxes = check_lanes(checker, placed, args.placed, macros, settings)
        check_srams(checker, placed, args.placed, macros, lane_boxes)
        check_pins(checker, placed, settings, lane_boxes)
        check_layers(checker, placed, settings, args.limits)
        check_keepouts(checker, placed, macros, settings)
        inputs, readers, outputs = index_pins(placed, macros)
        check_top_chains(checker, placed, macros, settings, args.chains, inputs, readers, outputs)
        check_lane_chains(checker, placed, macros, settings, inputs, readers, outputs)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        print(f"FAIL: check could not run: {error!r}")
        return 1
    print(f"check: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
