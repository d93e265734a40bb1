#!/usr/bin/env python3
"""Lane floorplan and scan check"""

import argparse
import fnmatch
import glob
import os
import re
import sys


class CheckError(Exception):
    pass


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
    for key in ("utilization", "height_per_width", "south_ports", "top_layer", "signal_layers",
                "scan_chains", "sync_first_stage"):
        if key not in settings:
            raise CheckError(f"{path}: no setting {key}")
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        raise CheckError("no cell abstracts read")
    return macros


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special_layers": set()}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = int(match.group(1)) if match else None
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match or not design["units"]:
        raise CheckError(f"{path}: no units or die area")
    scale = design["units"]
    design["die"] = tuple(int(value) / scale for value in match.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    for entry in section("COMPONENTS"):
        words = entry.split()
        if words[0] != "-":
            raise CheckError(f"{path}: unread component entry {entry[:60]}")
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][plain(words[1])] = {
            "master": words[2],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    for entry in section("PINS"):
        words = entry.split()
        name = plain(words[1])
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "net": plain(words[4]) if len(words) > 4 and words[3] == "NET" else name,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    for entry in section("NETS"):
        words = entry.split()
        if words[0] != "-":
            raise CheckError(f"{path}: unread net entry {entry[:60]}")
        # Connections come before the first property, so a routed DEF's wires are not read as pins
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        design["nets"][plain(words[1])] = [
            (plain(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        ]

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(1)))
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["blockages"].append(tuple(int(value) / scale for value in box))
    return design


def core_box(design):
    if not design["rows"]:
        raise CheckError("no rows")
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}: {text}")
        if not ok:
            self.failures += 1


def check_utilization(checker, design, macros, settings, row_height):
    x0, y0, x1, y1 = core_box(design)
    core_area = (x1 - x0) * (y1 - y0 + row_height)
    cell_area = 0.0
    for name, component in design["components"].items():
        size = macros.get(component["master"], {}).get("size")
        if size is None:
            raise CheckError(f"no abstract for {component['master']} of {name}")
        cell_area += size[0] * size[1]
    utilization = cell_area / core_area
    target = float(settings["utilization"])
    # The die is rounded to whole steps of the grid, which moves utilization by under half a point.
    checker.report(abs(utilization - target) <= 0.005,
                   f"utilization at the floorplan {100 * utilization:.2f}% (target {100 * target:.0f}%, within 0.5 points)")
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    aspect = height / width
    checker.report(abs(aspect / float(settings["height_per_width"]) - 1) <= 0.03,
                   f"die {width:.3f} x {height:.3f} um, height over width {aspect:.2f}")


def check_slvt(checker, design, limit_pct):
    flavours = [component["master"].rsplit("_", 1)[-1] for component in design["components"].values()
                if not component["master"].startswith("TAPCELL")]
    if not flavours:
        raise CheckError("no cells")
    share = 100.0 * flavours.count("SL") / len(flavours)
    checker.report(share <= limit_pct, f"SLVT {share:.1f}% of {len(flavours)} cells (limit {limit_pct:g}%)")


def check_pins(checker, design, settings):
    south_patterns = settings["south_ports"].split()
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
        expected = "south" if any(fnmatch.fnmatchcase(name, pattern) for pattern in south_patterns) else "north"
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge, expected {expected}")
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
    checker.report(bool(design["special_layers"]) and not above,
                   f"power grid on {' '.join(sorted(design['special_layers']))}")


def check_keepouts(checker, design):
    x0, y0, x1, y1 = core_box(design)
    outside = []
    blocked = []
    for name, component in design["components"].items():
        if component["at"] is None:
            outside.append(f"{name} unplaced")
            continue
        x, y = component["at"]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append(name)
        for bx0, by0, bx1, by1 in design["blockages"]:
            if bx0 <= x < bx1 and by0 <= y < by1:
                blocked.append(name)
    for line in (outside + blocked)[:10]:
        print(f"  {line}")
    checker.report(not outside and not blocked,
                   f"{len(design['components'])} cells inside the core and off {len(design['blockages'])} keep-outs")


def trace_clock(design, macros, net, by_net):
    for _ in range(20):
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
        inputs = by_net[driver]
        if "CLK" in inputs:
            net = inputs["CLK"]
        elif len(inputs) == 1:
            net = next(iter(inputs.values()))
        else:
            return None
    return None


def follow(design, readers, outputs, net, out_net):
    """Scan inputs and the scan output reached from a net through buffers and inverters"""
    found = []
    reaches_port = False
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        reaches_port = reaches_port or net == out_net
        for owner, pin in readers.get(net, []):
            master = design["components"][owner]["master"]
            if pin == "SI":
                found.append(owner)
            elif re.match(r"(BUF|INV)x", master):
                pending.extend(outputs.get(owner, {}).values())
    return found, reaches_port


def check_chains(checker, design, macros, settings, chains_path):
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

    # Index each cell's input pins by net
    inputs = {name: {} for name in design["components"]}
    readers = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner == "PIN":
                continue
            master = design["components"][owner]["master"]
            direction = macros[master]["pins"].get(pin)
            if direction == "INPUT":
                inputs[owner][pin] = net
                readers.setdefault(net, []).append((owner, pin))
    outputs = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner != "PIN" and macros[design["components"][owner]["master"]]["pins"].get(pin) == "OUTPUT":
                outputs.setdefault(owner, {})[pin] = net

    scan_flops = {name for name, pins in inputs.items() if "SI" in pins}
    pattern = settings["sync_first_stage"]
    on_chains = 0
    lengths = {}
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
            found, ends = follow(design, readers, outputs, net, out_net)
            if len(found) != 1 or found[0] in order:
                break
            flop = found[0]
            order.append(flop)
            clocks.add(trace_clock(design, macros, inputs[flop].get("CLK"), inputs))
            net = outputs.get(flop, {}).get("QN")
        on_chains += len(order)
        lengths[chain] = len(order)
        last = order[-1] if order else ""
        problems = []
        if not ends:
            problems.append("does not reach its scan output")
        if clocks != {clock}:
            problems.append(f"clocks {sorted(str(name) for name in clocks)}")
        if fnmatch.fnmatchcase(last, pattern):
            problems.append(f"ends on synchronizer first stage {last}")
        if recorded.get(chain) != (clock, len(order)):
            problems.append(f"recorded as {recorded.get(chain)}")
        checker.report(not problems, f"chain {chain} on {clock}, {len(order)} flops" +
                       (f": {'; '.join(problems)}" if problems else ""))
    checker.report(on_chains == len(scan_flops) and len(scan_flops) > 0,
                   f"{on_chains} of {len(scan_flops)} scan flops on the chains")
    by_clock = {}
    for chain, clock in planned.items():
        by_clock.setdefault(clock, []).append(lengths.get(chain, 0))
    for clock, sizes in sorted(by_clock.items()):
        # A synchronizer pair moves as one unit, so strips of one clock can differ by two flops.
        checker.report(max(sizes) - min(sizes) <= 2, f"chains on {clock} balanced: {sizes}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/gdma_lane.limits.toml")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    args = parser.parse_args()

    checker = Checker()
    try:
        print("check: reading settings and abstracts")
        settings = read_settings(args.settings)
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        macros = read_lef_macros(lefs)
        row_height = macros["TAPCELL_ASAP7_75t_R"]["size"][1]
        print(f"check: reading {args.floorplan}")
        floorplan = read_def(args.floorplan)
        check_utilization(checker, floorplan, macros, settings, row_height)
        print(f"check: reading {args.placed}")
        placed = read_def(args.placed)
        check_pins(checker, placed, settings)
        check_layers(checker, placed, settings, args.limits)
        check_keepouts(checker, placed)
        check_slvt(checker, placed, args.slvt_limit)
        check_chains(checker, placed, macros, settings, args.chains)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL: check could not run: {error!r}")
        return 1
    print(f"check: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
