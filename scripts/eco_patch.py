#!/usr/bin/env python3
"""Functional ECO patch from a frozen netlist and a resynthesized one"""

import argparse
import gzip
import glob
import os
import re
import sys
import zlib

import numpy as np

# Cells that carry no logic
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# The scan twin of the synthesized flop, same drive and threshold
SCAN_FLOP = {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
             "DFFHQNx1_ASAP7_75t_SL": "SDFHx1_ASAP7_75t_SL"}
# Clock buffers for a new leaf, by drive
LEAF_BUFFERS = ["BUFx4f_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L"]
WORDS = 192
BITS = WORDS * 64
# A net whose value is this rare under the patterns is not trusted as a match
RARE = 24
# A third of the patterns sets each register with even odds, and a third each mostly to 0 and mostly to 1,
# so that the wide terms that even odds almost never reach (a full queue, an empty map) are compared too
BIAS = np.repeat([0.5, 0.1, 0.9], BITS // 3)


class PatchError(Exception):
    pass


def log(message):
    print(f"eco: {message}", flush=True)


def read_liberty(platform, macros=()):
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
    if not paths:
        raise PatchError(f"no Liberty files under {platform}/lib/NLDM")
    paths += list(macros)
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                head = segment.split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            macro = path in macros
            sequential = macro or bool(re.search(r"\b(ff|latch)\s*\(|clock_gating_integrated_cell", body))
            # A macro's bus gives the direction of each of its bits
            buses = {}
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[bus.end():bus.end() + 4000])
                buses[bus.group(1)] = direction.group(1) if direction else None
            cells[match.group(1)] = {"pins": pins, "seq": sequential, "macro": macro, "buses": buses}
    return cells


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    """A flat structural netlist with its drivers and loads"""

    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.ports = set()
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for statement in text[text.index("module"):].split(";"):
            words = statement.strip()
            port = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)", words)
            if port:
                self.ports.add(plain(port.group(3)) if not port.group(2) else plain(port.group(3)) + "[")
                if port.group(2):
                    high, low = map(int, re.findall(r"\d+", port.group(2)))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{plain(port.group(3))}[{bit}]")
                continue
            if words.startswith("assign"):
                raise PatchError(f"{path}: assign statements are not expected in a mapped netlist")
            match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
            if not match or match.group(1) in ("module", "wire", "input", "output"):
                continue
            master, name = match.group(1), plain(match.group(2))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)\{]+)?\s*\)", match.group(3)):
                if pin.group(2):
                    pins[pin.group(1)] = plain(pin.group(2))
            # A bus pin joined to a concatenation, most significant bit first
            for pin in re.finditer(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", match.group(3), re.S):
                bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^\s,]+", pin.group(2))]
                for index, bit in enumerate(bits):
                    if not re.match(r"\d+'b", bit):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                    elif bit not in ("1'b0", "1'b1"):
                        raise PatchError(f"{path}: constant {bit} on {match.group(1)} {pin.group(1)}")
            library = cells.get(master)
            if library and library.get("buses"):
                for pin in pins:
                    bus = pin.split("[")[0]
                    if pin not in library["pins"] and bus in library["buses"]:
                        library["pins"][pin] = (library["buses"][bus], None)
            self.insts[name] = (master, pins)
            library = cells.get(master)
            for pin, net in pins.items():
                direction = library["pins"].get(pin, (None, None))[0] if library else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        log(f"read {path}: {len(self.insts)} instances")

    @classmethod
    def patched(cls, frozen, patch):
        """The frozen netlist with the patch's cells and rewired pins"""
        design = cls.__new__(cls)
        design.cells, design.ports = frozen.cells, frozen.ports
        design.insts = dict(frozen.insts)
        for instance, pin, net in patch.rewires:
            master, pins = design.insts[instance]
            design.insts[instance] = (master, dict(pins, **{pin: net}))
        for name, master, pins, _ in patch.cells:
            design.insts[name] = (master, dict(pins))
        design.driver, design.loads = {}, {}
        for name, (master, pins) in design.insts.items():
            library = design.cells.get(master)
            for pin, net in pins.items():
                direction = library["pins"].get(pin, (None, None))[0] if library else None
                if direction == "output":
                    design.driver[net] = (name, pin)
                else:
                    design.loads.setdefault(net, []).append((name, pin))
        return design

    def sequential(self, name):
        library = self.cells.get(self.insts[name][0])
        return library is None or library["seq"]

    def register(self, name):
        master, pins = self.insts[name]
        return master in self.cells and self.cells[master]["seq"] and "D" in pins

    def flop_output(self, name):
        master, pins = self.insts[name]
        for pin in ("QN", "Q"):
            if pin in pins:
                return pin, pins[pin]
        raise PatchError(f"register {name} ({master}) has no output net")


_functions = {}


def evaluate(expression, values):
    if expression not in _functions:
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', python)
        _functions[expression] = eval("lambda v: " + python)
    return _functions[expression](values)


def simulate(design, sources):
    """Value of every net under the patterns, from register outputs and ports"""
    values = dict(sources)
    zero = np.zeros(WORDS, np.uint64)
    values["1'b0"] = zero
    values["1'b1"] = ~zero
    logic = [name for name, (master, _) in design.insts.items()
             if master in design.cells and not design.cells[master]["seq"]]
    placed = set(logic)
    order, state = [], {}
    for root in logic:
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if done:
                order.append(name)
                continue
            if name in state:
                continue
            state[name] = True
            stack.append((name, True))
            master, pins = design.insts[name]
            for pin, net in pins.items():
                if design.cells[master]["pins"].get(pin, (None,))[0] == "input":
                    source = design.driver.get(net)
                    if source and source[0] in placed and source[0] not in state:
                        stack.append((source[0], False))
    for name in order:
        master, pins = design.insts[name]
        library = design.cells[master]["pins"]
        inputs = {pin: values.get(net, zero) for pin, net in pins.items() if library.get(pin, (None,))[0] == "input"}
        for pin, (direction, function) in library.items():
            if direction == "output" and function and pin in pins:
                result = evaluate(function, inputs)
                if not isinstance(result, np.ndarray):
                    result = ~zero if result else zero
                values[pins[pin]] = result
    return values


def pack(bits):
    return np.frombuffer(np.packbits(bits, bitorder="little").tobytes(), dtype=np.uint64).copy()


def popcount(word_array):
    return int(np.unpackbits(word_array.view(np.uint8)).sum())


def read_def(path):
    places, units = {}, 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[plain(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise PatchError(f"{path}: no placed components")
    return places


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                chains.append({"id": int(match.group(1)), "clock": match.group(2), "flops": [], "header": line})
            elif line.strip():
                chains[-1]["flops"].append(plain(line))
    for chain in chains:
        if not chain["flops"]:
            raise PatchError(f"{path}: chain {chain['id']} is empty")
    return chains


class Patch:
    """New cells and rewired pins, written as commands for the layout"""

    def __init__(self, frozen, places):
        self.frozen = frozen
        self.places = places
        self.cells = []
        self.rewires = []
        self.count = 0
        self.names = set(frozen.insts)
        self.where = {}

    def net(self, hint):
        self.count += 1
        return f"eco_net_{self.count}_{re.sub(r'[^A-Za-z0-9_]', '_', hint)[:40]}"

    def cell(self, name, master, pins, near):
        if name in self.names:
            raise PatchError(f"instance {name} exists already")
        self.names.add(name)
        self.cells.append((name, master, pins, near))

    def rewire(self, instance, pin, net):
        self.rewires.append((instance, pin, net))

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("# Generated by scripts/eco_patch.py\n")
            for name, master, pins, (x, y) in self.cells:
                flat = " ".join(f"{pin} {net}" for pin, net in pins.items())
                handle.write(f"eco_cell {{{name}}} {master} {x:.3f} {y:.3f} {{{flat}}}\n")
            for instance, pin, net in self.rewires:
                handle.write(f"eco_rewire {{{instance}}} {pin} {net}\n")


def write_netlist(design, frozen_path, path):
    """The patched netlist as structural Verilog, with the frozen netlist's ports"""
    text = re.sub(r"//[^\n]*", "", open(frozen_path).read())
    header = []
    for statement in text[text.index("module"):].split(";"):
        words = statement.strip()
        if re.match(r"(module|input|output|inout)\b", words):
            header.append(words + ";")

    def name(net):
        if net in design.ports or re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", net) or re.match(r"^\d+'b[01]$", net):
            return net
        return f"\\{net} "
    nets = set()
    for _, pins in design.insts.values():
        nets.update(pins.values())
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/eco_patch.py\n")
        handle.write("\n".join(header) + "\n")
        for net in sorted(nets):
            if net not in design.ports and not re.match(r"^\d+'b", net) and net.split("[")[0] not in design.ports:
                handle.write(f" wire {name(net)};\n")
        for inst, (master, pins) in sorted(design.insts.items()):
            connections = ", ".join(f".{pin}({name(net)})" for pin, net in sorted(pins.items()) if "[" not in pin)
            buses = {}
            for pin, net in pins.items():
                if "[" in pin:
                    bus, bit = pin[:-1].split("[")
                    buses.setdefault(bus, {})[int(bit)] = net
            for bus, bits in sorted(buses.items()):
                nets_msb = ", ".join(name(bits.get(bit, "1'b0")) for bit in range(max(bits), -1, -1))
                connections += (", " if connections else "") + f".{bus}({{{nets_msb}}})"
            handle.write(f" {master} {name(inst)} ({connections});\n")
        handle.write("endmodule\n")
    log(f"wrote the patched netlist to {path}")


def centroid(places, names):
    points = [places[name] for name in names if name in places]
    if not points:
        raise PatchError(f"no placed instance among {list(names)[:3]}")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def support(design, net, register_of, cache, limit=3000):
    """Registers, ports and macro pins that a net reads through logic, or None past the limit"""
    if net in cache:
        return cache[net]
    found, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen or current in ("1'b0", "1'b1"):
            continue
        seen.add(current)
        if len(seen) > limit:
            cache[net] = None
            return None
        source = design.driver.get(current)
        if source is None:
            found.add(current)
            continue
        instance, pin = source
        if design.sequential(instance):
            if design.register(instance):
                found.add((register_of or {}).get(instance, instance))
            else:
                found.add(f"{instance}/{pin}")
            continue
        master, pins = design.insts[instance]
        library = design.cells[master]["pins"]
        stack += [other for name, other in pins.items() if library.get(name, (None,))[0] == "input"]
    cache[net] = frozenset(found)
    return cache[net]


class Matcher:
    """Finds nets of the frozen netlist that carry the value of a net of the new one"""

    def __init__(self, frozen, new, frozen_values, new_values, places):
        self.frozen, self.new = frozen, new
        self.frozen_values, self.new_values = frozen_values, new_values
        self.places = places
        self.index = {}
        self.register_of = None
        self.new_supports, self.frozen_supports = {}, {}
        self.rejected = self.unknown = 0
        for net, value in frozen_values.items():
            if net in frozen.driver and not net.startswith("1'b"):
                self.index.setdefault(value.tobytes(), []).append(net)

    def matches(self, value):
        ones = popcount(value)
        if ones < RARE or ones > BITS - RARE:
            return []
        return [net for net in self.index.get(value.tobytes(), []) if not self.clock_net(net)]

    def clock_net(self, net):
        return net.startswith("clknet") or net.startswith(("eclk", "mclk"))

    def same_support(self, new_net, frozen_net):
        """False where both nets' sources are known and differ, since such nets can agree under every
        pattern and still differ in a state that the patterns miss"""
        ours = support(self.new, new_net, self.register_of, self.new_supports)
        theirs = support(self.frozen, frozen_net, None, self.frozen_supports)
        if ours is None or theirs is None:
            self.unknown += 1
            return True
        if ours != theirs:
            self.rejected += 1
            return False
        return True

    def local(self, net, point):
        """The copy of a net, itself or a buffered one, whose driver is nearest to a point"""
        copies = self.matches(self.frozen_values[net]) if net in self.frozen_values else []
        return self.nearest(copies, point) if net in copies else net

    def nearest(self, nets, point):
        def where(net):
            instance = self.frozen.driver[net][0]
            return self.places.get(instance, (1e9, 1e9))
        return min(nets, key=lambda net: (distance(where(net), point), net))


def copy_cone(net, new, matcher, patch, mapping, near, new_registers, register_of=None):
    """Net of the patched layout that carries the value of a net of the new netlist"""
    if net in mapping:
        return mapping[net]
    if net in ("1'b0", "1'b1"):
        raise PatchError(f"constant {net} in a copied cone")
    source = new.driver.get(net)
    if source is None:
        if net not in new.ports:
            raise PatchError(f"net {net} of the new netlist has no driver")
        mapping[net] = net
        return net
    instance, pin = source
    if new.sequential(instance):
        start = (register_of or {}).get(instance, instance)
        if instance in new_registers:
            mapping[net] = new_registers[instance]
        elif start in matcher.frozen.insts and matcher.frozen.register(start):
            frozen_pin, frozen_net = matcher.frozen.flop_output(start)
            if frozen_pin != pin:
                raise PatchError(f"register {instance} drives {pin} here and {frozen_pin} in the frozen netlist")
            mapping[net] = frozen_net
        elif start in matcher.frozen.insts and pin in matcher.frozen.insts[start][1]:
            mapping[net] = matcher.frozen.insts[start][1][pin]
        else:
            raise PatchError(f"register {instance} is in neither netlist's patch")
        return mapping[net]
    found = matcher.matches(matcher.new_values[net])
    if found and matcher.register_of is not None:
        found = [candidate for candidate in found if matcher.same_support(net, candidate)]
    if found:
        mapping[net] = matcher.nearest(found, near)
        return mapping[net]
    # Name every output of the copied cell first, so a cell with two outputs is copied once
    master, pins = new.insts[instance]
    library = new.cells[master]["pins"]
    connections = {}
    for cell_pin, cell_net in pins.items():
        if library.get(cell_pin, (None,))[0] == "output":
            connections[cell_pin] = patch.net(cell_net)
            if cell_pin == pin or cell_net not in mapping:
                mapping[cell_net] = connections[cell_pin]
    for cell_pin, cell_net in pins.items():
        if cell_pin not in connections:
            connections[cell_pin] = copy_cone(cell_net, new, matcher, patch, mapping, near, new_registers, register_of)
    # Place the copy between its inputs' drivers and the endpoint that it serves, so a long cone spreads
    # along its path instead of piling up at the endpoint
    points = [near]
    for cell_pin, cell_net in connections.items():
        if library.get(cell_pin, (None,))[0] != "input":
            continue
        if cell_net in patch.where:
            points.append(patch.where[cell_net])
        elif cell_net in matcher.frozen.driver and matcher.frozen.driver[cell_net][0] in matcher.places:
            points.append(matcher.places[matcher.frozen.driver[cell_net][0]])
    place = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for cell_pin, cell_net in connections.items():
        if library.get(cell_pin, (None,))[0] == "output":
            patch.where[cell_net] = place
    name, copy = f"eco_{instance.strip('_')}", 1
    while name in patch.names:
        copy += 1
        name = f"eco_{instance.strip('_')}_{copy}"
    patch.cell(name, master, connections, place)
    return mapping[net]


def register_named(names, base):
    """The register that synthesis made of one bit of the RTL"""
    found = [name for name in names if name.startswith(base + "$")]
    if len(found) != 1:
        raise PatchError(f"{len(found)} registers named {base}")
    return found[0]


def group_bias(values, rng):
    """Set whole words to 0 or to all ones in some patterns, since a wide OR or AND of a word (an empty map,
    a full count) is almost never reached bit by bit"""
    words = {}
    for name in values:
        words.setdefault(re.sub(r"\[\d+\]", "", register_base(name)), []).append(name)
    for members in words.values():
        if len(members) < 2:
            continue
        # A word is all 0 in a fifth of the patterns, all 1 in a tenth, and has a single 1 or a single 0
        # in a tenth each, for the decodes and the carries of counters
        mode = rng.random(BITS)
        zero, one = mode < 0.2, mode > 0.9
        single_one, single_zero = (mode >= 0.2) & (mode < 0.3), (mode >= 0.3) & (mode < 0.4)
        pick = rng.integers(0, len(members), BITS)
        for index, name in enumerate(members):
            chosen = pick == index
            values[name] = (values[name] & ~zero & ~single_one & ~single_zero) | one | (single_one & chosen) | \
                (single_zero & ~chosen)
    return values


def lane_patterns(frozen, new, rng):
    """Register values, with rows that match window entries in half the patterns"""
    values = {}
    names = set(name for name in frozen.insts if frozen.sequential(name)) | \
        set(name for name in new.insts if new.sequential(name))
    for name in sorted(names):
        values[name] = rng.random(BITS) < BIAS
    group_bias(values, rng)

    def register(base, bit):
        return register_named(values, f"{base}[{bit}]")

    entries = sum(1 for name in values if name.startswith("u_window.entry_ctx[")) // 4
    row_vpn = [register("u_address.row_address", bit + 5) for bit in range(36)]
    row_ctx = [register("u_address.row_ctx", bit) for bit in range(4)]
    state = [[register("u_window.state", 3 * entry + bit) for bit in range(3)] for entry in range(entries)]
    vpn = [[register("u_window.entry_vpn", 36 * entry + bit) for bit in range(36)] for entry in range(entries)]
    ctx = [[register("u_window.entry_ctx", 4 * entry + bit) for bit in range(4)] for entry in range(entries)]
    for pattern in range(BITS // 2):
        for entry in range(entries):
            if rng.random() < 0.06:
                for mine, theirs in zip(vpn[entry] + ctx[entry], row_vpn + row_ctx):
                    values[mine][pattern] = values[theirs][pattern]
                if rng.random() < 0.25:
                    flip = (vpn[entry] + ctx[entry])[rng.integers(0, 40)]
                    values[flip][pattern] = not values[flip][pattern]
            if rng.random() < 0.3:
                for bit in state[entry]:
                    values[bit][pattern] = False
    hit = np.zeros(BITS, bool)
    for entry in range(entries):
        valid = np.logical_or.reduce([values[bit] for bit in state[entry]])
        equal = np.logical_and.reduce([values[a] == values[b] for a, b in zip(vpn[entry] + ctx[entry], row_vpn + row_ctx)])
        hit |= valid & equal
    log(f"lane patterns: {entries} window entries, row hit in {hit.mean():.0%} of {BITS}")
    return values, hit


def sources_for(design, values, port_values):
    sources = {}
    for name, (master, pins) in design.insts.items():
        if name in values and design.sequential(name):
            for pin in ("QN", "Q", "GCLK"):
                if pin in pins:
                    bits = values[name]
                    sources[pins[pin]] = pack(~bits if pin == "QN" else bits)
    for name, (master, pins) in design.insts.items():
        library = design.cells.get(master)
        if library and library.get("macro"):
            for pin, net in pins.items():
                if library["pins"].get(pin, (None,))[0] == "output":
                    seed = zlib.crc32(f"{name}/{pin}".encode())
                    sources[net] = pack(np.random.default_rng(seed).random(BITS) < BIAS)
    for net in list(design.loads):
        if net not in design.driver and net not in sources and not net.startswith("1'b"):
            seed = zlib.crc32(net.encode())
            sources[net] = port_values.setdefault(net, pack(np.random.default_rng(seed).random(BITS) < BIAS))
    return sources


def eclk_leaves(frozen, places, cluster):
    """Clock leaves reached from the eclk pin through buffers and inverters only"""
    leaves = []
    for net, (instance, _) in frozen.driver.items():
        if not re.match(r"clknet_leaf_\d+_eclk$", net):
            continue
        chain_net, clean = net, True
        for _ in range(20):
            source = frozen.driver.get(chain_net)
            if source is None:
                break
            master, pins = frozen.insts[source[0]]
            if not master.startswith(("BUF", "INV", "CKINV")):
                clean = False
                break
            chain_net = pins["A"]
        # Leaves that clock gates hang on are balanced early for the gated branches, so flops join
        # only leaves whose sinks are all flops
        sinks = frozen.loads.get(net, [])
        flops_only = all(frozen.insts[sink][0].startswith(("SDF", "DFF")) for sink, _ in sinks)
        if clean and chain_net == "eclk" and flops_only:
            leaves.append({"net": net, "buffer": instance, "master": frozen.insts[instance][0],
                           "parent": frozen.insts[instance][1]["A"], "loads": len(sinks),
                           "place": places[instance], "spare": cluster - len(sinks)})
    if not leaves:
        raise PatchError("no eclk leaf without a clock gate")
    return leaves


def hook_clocks(flops, leaves, patch, cluster, reach):
    patch.leaves = getattr(patch, "leaves", 0)
    """Give each new flop the nearest free eclk leaf, or a new leaf beside the nearest one"""
    pending = []
    for name, place in flops:
        free = [leaf for leaf in leaves if leaf["spare"] > 0 and distance(leaf["place"], place) <= reach]
        if free:
            leaf = min(free, key=lambda leaf: (distance(leaf["place"], place), leaf["net"]))
            leaf["spare"] -= 1
            yield name, leaf["net"]
        else:
            pending.append((name, place))
    # New leaves share the pending flops evenly, each a sibling of the nearest full leaf, with a buffer
    # sized to its share of that leaf's load, so that its sinks are clocked with their neighbours. Each
    # takes flops that lie together, in rows of 10 um swept back and forth, so its wire stays short.
    count = -(-len(pending) // (cluster - 4)) if pending else 0
    pending.sort(key=lambda item: (int(item[1][1] // 10), item[1][0] * (1 if int(item[1][1] // 10) % 2 == 0 else -1),
                                   item[0]))
    size = -(-len(pending) // count) if count else 0
    for made in range(count):
        group = pending[made * size:(made + 1) * size]
        middle = centroid(dict(group), [n for n, _ in group])
        nearest = min(leaves, key=lambda leaf: (distance(leaf["place"], middle), leaf["net"]))
        if nearest["parent"] is None or not nearest["master"].startswith("BUF"):
            log(f"{len(group)} flops join {nearest['net']}, driven by {nearest['master']}, which has no sibling buffer")
            for member, _ in group:
                yield member, nearest["net"]
            continue
        clock = re.sub(r".*_", "", nearest["net"])
        made = patch.leaves
        patch.leaves += 1
        drive = int(re.search(r"BUFx(\d+)", nearest["master"]).group(1)) * len(group) / max(nearest["loads"], 1)
        master = min(LEAF_BUFFERS, key=lambda cell: (abs(int(re.search(r"BUFx(\d+)", cell).group(1)) - drive), cell))
        net = f"clknet_leaf_eco{made}_{clock}"
        patch.cell(f"clkbuf_leaf_eco{made}_{clock}", master, {"A": nearest["parent"], "Y": net}, middle)
        log(f"new eclk leaf {net} ({master}) beside {nearest['buffer']} ({nearest['master']}, "
            f"{nearest['loads']} sinks) for {len(group)} flops")
        for member, _ in group:
            yield member, net


def stitch(chains, flops, frozen, patch, places, clock):
    """Spread the new scan flops over the chains of one clock, each group before its nearest chain flop"""
    own = [chain for chain in chains if chain["clock"] == clock]
    groups = {chain["id"]: [] for chain in own}
    for name, place in flops:
        shortest = min(own, key=lambda chain: (len(chain["flops"]) + len(groups[chain["id"]]), chain["id"]))
        groups[shortest["id"]].append((name, place))
    for chain in own:
        members = groups[chain["id"]]
        if not members:
            continue
        middle = centroid(dict(members), [n for n, _ in members])
        candidates = chain["flops"][1:]
        target = min(candidates, key=lambda name: (distance(places[name], middle), name))
        target_pins = frozen.insts[target][1]
        scan_in = target_pins["SI"]
        for name, _ in members:
            patch.scan[name] = {"SI": scan_in, "SE": target_pins["SE"]}
            scan_in = patch.outputs[name]
        patch.rewire(target, "SI", scan_in)
        position = chain["flops"].index(target)
        chain["flops"][position:position] = [name for name, _ in members]
        log(f"chain {chain['id']}: {len(members)} new flops before {target}, length {len(chain['flops'])}")


def write_chains(chains, path):
    with open(path, "w") as handle:
        for chain in chains:
            escaped = [name.replace("[", "\\[").replace("]", "\\]") for name in chain["flops"]]
            handle.write(f"chain {chain['id']} clock {chain['clock']} length {len(escaped)} "
                         f"first {escaped[0]} last {escaped[-1]}\n")
            for name in escaped:
                handle.write(f"  {name}\n")


def lane_patch(args, cells, frozen, new, places):
    rng = np.random.default_rng(12)
    values, hit = lane_patterns(frozen, new, rng)
    ports = {}
    frozen_values = simulate(frozen, sources_for(frozen, values, ports))
    new_values = simulate(new, sources_for(new, values, ports))
    matcher = Matcher(frozen, new, frozen_values, new_values, places)
    patch = Patch(frozen, places)
    patch.scan, patch.outputs = {}, {}

    added = sorted(name for name in new.insts if new.sequential(name) and name not in frozen.insts)
    missing = sorted(name for name in frozen.insts if frozen.insts[name][0] in cells and frozen.sequential(name)
                     and name not in new.insts and not frozen.insts[name][0].startswith("ICG"))
    log(f"{len(added)} new registers, {len(missing)} frozen registers absent from the new netlist")
    tap = "u_window.row_hit_tap$_DFF_P_"
    counter = [name for name in added if name.startswith("u_registers.u_window_hits.")]
    if tap not in added or not counter:
        raise PatchError("the window-hit tap or its counter is missing from the new netlist")
    added = sorted([tap] + counter)

    # Name the outputs of the new flops
    registers = {}
    for name in added:
        master, pins = new.insts[name]
        if master not in SCAN_FLOP:
            raise PatchError(f"new register {name} is a {master}, which has no scan twin here")
        patch.outputs[name] = patch.net(name)
        registers[name] = patch.outputs[name]

    # Anchor the counter beside the other lane counters, the tap beside the row registers
    counter_place = centroid(places, [n for n in frozen.insts if n.startswith("u_registers.u_rows_read.")])
    valid = register_named(frozen.insts, "u_address.row_valid")
    null = register_named(frozen.insts, "u_address.row_null")

    # Find the row-hit net and the lane reset in the frozen netlist
    hit_nets = matcher.matches(pack(hit))
    miss_nets = matcher.matches(pack(~hit))
    reset_bits = values[register_named(values, "u_erst_eclk.stage2")]
    scan_mode = ports.get("scan_mode")
    if scan_mode is None:
        raise PatchError("no scan_mode port")
    reset_value = pack(reset_bits) | scan_mode
    reset_nets = matcher.matches(reset_value)
    log(f"row hit: {len(hit_nets)} nets, its complement {len(miss_nets)}; lane reset released: {len(reset_nets)} nets")
    if not hit_nets or not reset_nets:
        raise PatchError("the row-hit net or the lane reset is not found in the frozen netlist")
    tap_place = centroid(places, [valid, null])
    hit_net = min(hit_nets, key=lambda net: (len(frozen.loads.get(net, [])), net))
    reset_net = matcher.nearest(reset_nets, tap_place)
    log(f"tap reads {hit_net} ({len(frozen.loads.get(hit_net, []))} loads, driven by "
        f"{frozen.insts[frozen.driver[hit_net][0]][0]}) and reset {reset_net}")

    # Tap: take_read & row_hit, which with a hit is row_valid & ~row_null
    valid_pin, valid_net = frozen.flop_output(valid)
    null_pin, null_net = frozen.flop_output(null)
    if (valid_pin, null_pin) != ("QN", "QN"):
        raise PatchError("the row registers were expected to drive QN")
    valid_net = matcher.local(valid_net, tap_place)
    null_net = matcher.local(null_net, tap_place)
    row_valid = patch.net("row_valid")
    tap_d = patch.net("row_hit_tap_d")
    patch.cell("eco_row_valid_inv", "INVx1_ASAP7_75t_R", {"A": valid_net, "Y": row_valid}, tap_place)
    patch.cell("eco_row_hit_tap_and", "AND4x1_ASAP7_75t_R",
               {"A": hit_net, "B": row_valid, "C": null_net, "D": reset_net, "Y": tap_d}, tap_place)
    # The tap flop stands beside the counter, so the long wire is on its input, which has time to spare
    flops = [(tap, counter_place)]
    data = {tap: tap_d}

    # Counter: the new netlist's cones, reusing frozen nets of equal value
    mapping = {}
    for name in counter:
        data[name] = copy_cone(new.insts[name][1]["D"], new, matcher, patch, mapping, counter_place, registers)
        flops.append((name, counter_place))

    # Read data: word 9 selects the count, where the frozen mux gives 0
    def frozen_flop(base):
        return register_named(frozen.insts, base)
    select_place = centroid(places, [frozen_flop(f"u_registers.reg_rsp_rdata[{bit}]") for bit in range(32)])
    req_valid = matcher.local(frozen.flop_output(frozen_flop("u_registers.req_valid"))[1], select_place)
    req_write = matcher.local(frozen.flop_output(frozen_flop("u_registers.req_write"))[1], select_place)
    address = [matcher.local(frozen.flop_output(frozen_flop(f"u_registers.req_addr[{bit}]"))[1], select_place)
               for bit in range(4)]
    # With QN outputs: valid, not write, address 1001
    low = patch.net("word9_low")
    high = patch.net("word9_high")
    select_n = patch.net("word9_select_n")
    patch.cell("eco_word9_low", "NOR3x1_ASAP7_75t_R", {"A": req_valid, "B": address[0], "C": address[3], "Y": low},
               select_place)
    patch.cell("eco_word9_high", "AND3x1_ASAP7_75t_R", {"A": req_write, "B": address[1], "C": address[2], "Y": high},
               select_place)
    patch.cell("eco_word9_select", "NAND2x1_ASAP7_75t_R", {"A": low, "B": high, "Y": select_n}, select_place)
    for bit in range(32):
        flop = frozen_flop(f"u_registers.reg_rsp_rdata[{bit}]")
        old = frozen.insts[flop][1]["D"]
        count_name = f"u_registers.u_window_hits.part[{bit}]"
        count = [n for n in counter if n.startswith(count_name + "$")]
        if len(count) != 1:
            raise PatchError(f"no counter register {count_name}")
        selected = patch.net(f"hits_{bit}")
        merged = patch.net(f"rdata_{bit}")
        place = places[flop]
        patch.cell(f"eco_rdata_select_{bit}", "NOR2x1_ASAP7_75t_R",
                   {"A": select_n, "B": registers[count[0]], "Y": selected}, place)
        patch.cell(f"eco_rdata_merge_{bit}", "OR2x2_ASAP7_75t_R", {"A": old, "B": selected, "Y": merged}, place)
        patch.rewire(flop, "D", merged)

    # Clock the new flops from eclk leaves that pass no clock gate
    leaves = eclk_leaves(frozen, places, args.cluster)
    clocks = dict(hook_clocks(flops, leaves, patch, args.cluster, args.reach))

    # Spread the new flops over the eclk chains
    chains = read_chains(args.chains)
    stitch(chains, flops, frozen, patch, places, "eclk")
    for name, place in flops:
        master = SCAN_FLOP[new.insts[name][0]]
        patch.cell(name, master, {"CLK": clocks[name], "D": data[name], "QN": patch.outputs[name],
                                  "SE": patch.scan[name]["SE"], "SI": patch.scan[name]["SI"]}, place)
    general_pass(args, frozen, new, patch, values, ports, places, chains)
    write_chains(chains, args.chains_out)
    if verify(frozen, new, patch, values, ports):
        raise PatchError("the patched netlist differs from the new one")
    return patch


def top_patch(args, cells, frozen, new, places):
    rng = np.random.default_rng(13)
    names = set(name for name in frozen.insts if frozen.insts[name][0] in cells and frozen.sequential(name)) | \
        set(name for name in new.insts if new.insts[name][0] in cells and new.sequential(name))
    values = group_bias({name: rng.random(BITS) < BIAS for name in sorted(names)}, rng)

    # Steer half the patterns into the lane space, some at word 8 or 9
    address = [register_named(values, f"u_ring_stop.request_address[{bit}]") for bit in range(14)]
    for pattern in range(BITS // 2):
        region = rng.random() < 0.7
        for bit, level in zip(range(9, 14), (0, 1, 0, 0, 0)):
            if region:
                values[address[bit]][pattern] = bool(level)
        if rng.random() < 0.8:
            values[address[0]][pattern] = values[address[1]][pattern] = False
        if rng.random() < 0.5:
            word = int(rng.choice([8, 9]))
            for bit in range(4):
                values[address[2 + bit]][pattern] = bool((word >> bit) & 1)
        if rng.random() < 0.25:
            for bit in range(14):
                values[address[bit]][pattern] = bit == 2
    a = [values[name] for name in address]
    word = a[2].astype(int) + 2 * a[3] + 4 * a[4] + 8 * a[5]
    aligned = ~a[0] & ~a[1]
    region = ~a[13] & ~a[12] & ~a[11] & a[10] & ~a[9]
    lane_space = region & aligned & (word <= 8)
    config = np.logical_and.reduce([a[bit] == (bit == 2) for bit in range(14)])
    access = [values[register_named(values, f"u_registers.access[{bit}]")] for bit in range(2)]
    request = values[register_named(values, "u_registers.u_request_sync.stage2")]
    seen = values[register_named(values, "u_registers.seen")]
    link = values[register_named(values, "u_registers.link_active")]
    start = ~access[0] & ~access[1] & (request ^ seen) & link
    log(f"top patterns: lane space in {lane_space.mean():.0%}, CONFIG address in {config.mean():.0%}, "
        f"access start in {start.mean():.0%} of {BITS}")

    ports = {}
    frozen_values = simulate(frozen, sources_for(frozen, values, ports))
    matcher = Matcher(frozen, new, frozen_values, {}, places)
    patch = Patch(frozen, places)

    patch.scan, patch.outputs = {}, {}
    chains = read_chains(args.chains)

    def output(base):
        pin, net = frozen.flop_output(register_named(frozen.insts, base))
        if pin != "QN":
            raise PatchError(f"{base} was expected to drive QN")
        return net
    place = centroid(places, [register_named(frozen.insts, "u_registers.reg_req_valid[0]"),
                              register_named(frozen.insts, "u_registers.response_error")])
    # The address registers sit in the ring stop, so the new gates read the buffered copies nearest to them
    address_n = [output(f"u_ring_stop.request_address[{bit}]") for bit in range(14)]
    write_n = output("u_ring_stop.request_write")

    # Lane space: word 9 joins on the address side of the final gate
    # Synthesis folds the lane-space decode into the final gate, whose word term is address[5:2] <= 8.
    # Each root net of that term is replaced by address[5:2] <= 9, which is ~a5 | (~a4 & ~a3).
    word_le8 = word <= 8
    found = [(net, True) for net in matcher.matches(pack(word_le8))] + \
        [(net, False) for net in matcher.matches(pack(~word_le8))]
    found_nets = set(net for net, _ in found)
    roots = []
    for net, positive in found:
        master, pins = frozen.insts[frozen.driver[net][0]]
        inputs = [n for pin, n in pins.items() if pin != frozen.driver[net][1]]
        if not any(n in found_nets for n in inputs):
            roots.append((net, positive))
    log(f"word term address[5:2] <= 8: {len(found)} nets, roots {[(n, 'true' if p else 'inverted') for n, p in roots]}")
    if not roots:
        raise PatchError("no net of the frozen top carries the word term of the lane-space decode")
    for index, (net, positive) in enumerate(sorted(roots)):
        near = places[frozen.driver[net][0]]
        term = patch.net("word_le9" if positive else "word_gt9")
        patch.cell(f"eco_word_le9_{index}", "AO21x1_ASAP7_75t_R" if positive else "AOI21x1_ASAP7_75t_R",
                   {"A1": matcher.local(address_n[4], near), "A2": matcher.local(address_n[3], near),
                    "B": matcher.local(address_n[5], near), "Y": term}, near)
        for instance, pin in frozen.loads.get(net, []):
            patch.rewire(instance, pin, term)
        log(f"{net} ({len(frozen.loads.get(net, []))} loads) gives way to {term}")

    # CONFIG: revision 1 in bit 16, read in the cycle that starts the access
    starts = matcher.matches(pack(start))
    log(f"access start: {len(starts)} nets")
    if not starts:
        raise PatchError("no net of the frozen top carries the access start")
    start_net = matcher.nearest(starts, place)
    flop = register_named(frozen.insts, "u_registers.response_data[16]")
    flop_place = places[flop]
    address_n = [matcher.local(net, flop_place) for net in address_n]
    write_n = matcher.local(write_n, flop_place)
    high = patch.net("config_high")
    low = patch.net("config_low")
    picked = patch.net("config_picked")
    read = patch.net("config_read")
    merged = patch.net("response_bit16")
    patch.cell("eco_config_high", "AND5x1_ASAP7_75t_R",
               {"A": address_n[13], "B": address_n[12], "C": address_n[11], "D": address_n[10], "E": address_n[9],
                "Y": high}, flop_place)
    patch.cell("eco_config_low", "AND5x1_ASAP7_75t_R",
               {"A": address_n[8], "B": address_n[7], "C": address_n[6], "D": address_n[5], "E": address_n[4],
                "Y": low}, flop_place)
    patch.cell("eco_config_picked", "AND5x1_ASAP7_75t_R",
               {"A": address_n[3], "B": address_n[1], "C": address_n[0], "D": high, "E": low, "Y": picked},
               flop_place)
    # address bit 2 is 1, so its QN is 0; the write flag's QN is 1 on a read
    patch.cell("eco_config_read", "AND3x1_ASAP7_75t_R",
               {"A": picked, "B": write_n, "C": start_net, "Y": read}, flop_place)
    bit2 = patch.net("config_bit2")
    patch.cell("eco_config_bit2", "INVx1_ASAP7_75t_R", {"A": address_n[2], "Y": bit2}, flop_place)
    # The data input closes a path of the register ring that has little setup margin. Where an inverter of
    # an OA332 drives it, the read joins the OA332's C pair, which the late address path does not reach:
    # D = ~((A) & (B) & (C1 | C2)), so gating C1 and C2 with ~read sets D on a read and leaves the rest.
    old = frozen.insts[flop][1]["D"]
    source, _ = frozen.driver[old]
    source_master, source_pins = frozen.insts[source]
    gate = frozen.driver.get(source_pins.get("A", ""), (None, None))[0]
    gate_master, gate_pins = frozen.insts[gate] if gate else ("", {})
    if re.match(r"INVx\d", source_master) and gate_master.startswith("OA332") and \
            len(frozen.loads.get(source_pins["A"], [])) == 1:
        read_n = patch.net("config_read_bit2_n")
        patch.cell("eco_config_read_bit2", "NAND2x1_ASAP7_75t_R", {"A": read, "B": bit2, "Y": read_n}, flop_place)
        for pin in ("C1", "C2"):
            gated = patch.net(f"config_gate_{pin}")
            patch.cell(f"eco_config_gate_{pin}", "AND2x2_ASAP7_75t_R", {"A": gate_pins[pin], "B": read_n, "Y": gated},
                       places[gate])
            patch.rewire(gate, pin, gated)
        log(f"CONFIG bit 16 joins {gate} ({gate_master}) at C1 and C2, ahead of {source}")
    else:
        read2 = patch.net("config_read_bit2")
        patch.cell("eco_config_read_bit2", "AND2x2_ASAP7_75t_R", {"A": read, "B": bit2, "Y": read2}, flop_place)
        patch.cell("eco_response_bit16", "OR2x2_ASAP7_75t_R", {"A": old, "B": read2, "Y": merged}, flop_place)
        patch.rewire(flop, "D", merged)
    general_pass(args, frozen, new, patch, values, ports, places, chains)
    if args.far_read > 0:
        buffer_far_reads(frozen, patch, places, args.far_read)
    write_chains(chains, args.chains_out)
    if verify(frozen, new, patch, values, ports):
        raise PatchError("the patched netlist differs from the new one")
    return patch


def register_base(name):
    return name.split("$")[0]


def register_names(base_design, new):
    """Registers of the new netlist by their name in the base netlist, matched on the RTL name"""
    bases = {}
    for name in base_design.insts:
        if base_design.register(name):
            bases.setdefault(register_base(name), []).append(name)
    names, added = {}, []
    for name in sorted(new.insts):
        if not new.register(name):
            continue
        found = bases.get(register_base(name), [])
        if len(found) > 1:
            raise PatchError(f"{len(found)} registers of the frozen netlist are named {register_base(name)}")
        if found:
            names[name] = found[0]
        else:
            added.append(name)
    kept = set(names.values())
    dropped = sorted(name for name in base_design.insts if base_design.register(name) and name not in kept)
    return names, added, dropped


def endpoints(new, register_of):
    """Every pin of the new netlist that ends a path, with the instance and pin that it is in the base netlist"""
    for name, (master, pins) in sorted(new.insts.items()):
        library = new.cells.get(master)
        if library is not None and not library["seq"]:
            continue
        base_name = register_of.get(name, name)
        for pin, net in sorted(pins.items()):
            if library is None:
                raise PatchError(f"{name}: no Liberty view of {master}")
            direction = library["pins"].get(pin, (None,))[0]
            if direction != "input" or pin in ("CLK", "SI", "SE") and library and "D" in pins:
                continue
            if master.startswith("ICG") and pin == "CLK":
                continue
            yield ("pin", base_name, pin, net)
    # The RTL ties the scan outputs low, and the layout's chains drive them
    for port in sorted(new.ports):
        if port in new.driver and not port.startswith("scan_out"):
            yield ("port", port, None, port)


def clock_root(design, net):
    """The port or clock gate from which a clock net comes, through buffers and inverters"""
    for _ in range(40):
        source = design.driver.get(net)
        if source is None:
            return ("port", net)
        master, pins = design.insts[source[0]]
        if master.startswith("ICG"):
            return ("gate", source[0])
        if not master.startswith(("BUF", "INV", "CKINV")):
            raise PatchError(f"clock net {net} is driven by {source[0]} ({master})")
        net = pins["A"]
    raise PatchError(f"clock net {net} has no root within 40 stages")


def clock_leaves(base_design, places, cluster, root):
    """Clock nets that come from a root through buffers only and clock nothing but flops"""
    leaves = []
    for net, (instance, pin) in base_design.driver.items():
        master = base_design.insts[instance][0]
        if not master.startswith(("BUF", "ICG")):
            continue
        sinks = base_design.loads.get(net, [])
        if not sinks or not all(base_design.insts[sink][0].startswith(("SDF", "DFF")) and sink_pin == "CLK"
                                for sink, sink_pin in sinks):
            continue
        try:
            found = clock_root(base_design, net)
        except PatchError:
            continue
        if found != root:
            continue
        leaves.append({"net": net, "buffer": instance, "master": master,
                       "parent": base_design.insts[instance][1].get("A"), "loads": len(sinks),
                       "place": places.get(instance, centroid(places, [sink for sink, _ in sinks])),
                       "spare": cluster - len(sinks)})
    return leaves


def logic_order(design):
    """Combinational instances in evaluation order"""
    logic = [name for name, (master, _) in design.insts.items()
             if master in design.cells and not design.cells[master]["seq"]]
    placed = set(logic)
    order, state = [], {}
    for root in logic:
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if done:
                order.append(name)
                continue
            if name in state:
                continue
            state[name] = True
            stack.append((name, True))
            master, pins = design.insts[name]
            for pin, net in pins.items():
                if design.cells[master]["pins"].get(pin, (None,))[0] == "input":
                    source = design.driver.get(net)
                    if source and source[0] in placed and source[0] not in state:
                        stack.append((source[0], False))
    return order


def evaluate_cell(design, name, values):
    master, pins = design.insts[name]
    library = design.cells[master]["pins"]
    zero = np.zeros(WORDS, np.uint64)
    inputs = {pin: values.get(net, zero) for pin, net in pins.items() if library.get(pin, (None,))[0] == "input"}
    results = {}
    for pin, (direction, function) in library.items():
        if direction == "output" and function and pin in pins:
            result = evaluate(function, inputs)
            if not isinstance(result, np.ndarray):
                result = ~zero if result else zero
            results[pins[pin]] = result
    return results


def tie_constants(frozen, base_design, new, values, ports, patch, register_of, registers, new_values, least, places,
                  dropped):
    """Tie frozen nets to a constant where that mends many endpoints and breaks none. A flag that the new
    design no longer needs, such as a queue's full guard, then costs one tie cell instead of a copy of
    every register cone that it reaches."""
    for round_number in range(8):
        base_values = simulate(base_design, sources_for(base_design, values, ports))
        targets = {}
        for kind, name, pin, net in endpoints(new, register_of):
            if name in registers:
                continue
            base_net = base_design.insts[name][1].get(pin) if kind == "pin" else name
            targets.setdefault(base_net, []).append(new_values[net])
        differ = [net for net, wanted in targets.items()
                  if any(not np.array_equal(base_values.get(net, wanted[0] ^ 1), value) for value in wanted)]
        if not differ:
            return base_design
        # Frozen gate outputs in the cones of the differing endpoints
        cone, stack = set(), list(differ)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            source = base_design.driver.get(net)
            if source is None or base_design.sequential(source[0]):
                continue
            master, pins = base_design.insts[source[0]]
            stack += [n for p, n in pins.items() if base_design.cells[master]["pins"].get(p, (None,))[0] == "input"]
        order = {name: index for index, name in enumerate(logic_order(base_design))}
        zero = np.zeros(WORDS, np.uint64)

        def trial_of(settings):
            trial = dict(settings)
            gates, frontier = set(), list(settings)
            while frontier and len(gates) < 20000:
                net = frontier.pop()
                for load, _ in base_design.loads.get(net, []):
                    if load in order and load not in gates:
                        gates.add(load)
                        master, pins = base_design.insts[load]
                        frontier += [n for p, n in pins.items()
                                     if base_design.cells[master]["pins"].get(p, (None,))[0] == "output"]
            for gate in sorted(gates, key=order.get):
                trial.update(evaluate_cell(base_design, gate, _Overlay(trial, base_values)))
            mended = broken = 0
            for net, result in trial.items():
                for wanted in targets.get(net, []):
                    before = np.array_equal(base_values[net], wanted)
                    after = np.array_equal(result, wanted)
                    mended += after and not before
                    broken += before and not after
            return mended, broken

        # Registers that the new design no longer has hold their reset value of 0
        if round_number == 0 and dropped:
            held = {}
            for name in dropped:
                pin, net = frozen.flop_output(name)
                if any(p not in ("SI",) for _, p in base_design.loads.get(net, [])):
                    held[net] = ~zero if pin == "QN" else zero
            mended, broken = trial_of(held)
            log(f"tie: {len(dropped)} registers absent from the new netlist held at 0 mend {mended} endpoints "
                f"and break {broken}")
            if mended >= least and not broken:
                for net, value in sorted(held.items(), key=lambda item: item[0]):
                    level = 1 if value[0] else 0
                    loads = [(inst, pin) for inst, pin in base_design.loads.get(net, []) if pin not in ("SI", "SE", "CLK")]
                    tie = patch.net(f"tie_{net}")
                    patch.cell(f"eco_tie_{len(patch.cells)}", "TIEHIx1_ASAP7_75t_R" if level else "TIELOx1_ASAP7_75t_R",
                               {("H" if level else "L"): tie}, centroid(places, [n for n, _ in loads]))
                    for inst, pin in loads:
                        patch.rewire(inst, pin, tie)
                base_design = Netlist.patched(frozen, patch)
                continue

        best = None
        for f in sorted(cone):
            source = base_design.driver.get(f)
            if source is None or source[0] not in order or source[0] not in frozen.insts:
                continue
            for level, value in ((0, zero), (1, ~zero)):
                if np.array_equal(base_values[f], value):
                    continue
                trial = {f: value}
                gates, frontier = set(), [f]
                while frontier and len(gates) < 5000:
                    net = frontier.pop()
                    for load, _ in base_design.loads.get(net, []):
                        if load in order and load not in gates:
                            gates.add(load)
                            master, pins = base_design.insts[load]
                            frontier += [n for p, n in pins.items()
                                         if base_design.cells[master]["pins"].get(p, (None,))[0] == "output"]
                for gate in sorted(gates, key=order.get):
                    trial.update(evaluate_cell(base_design, gate, _Overlay(trial, base_values)))
                mended = broken = 0
                for net, result in trial.items():
                    for wanted in targets.get(net, []):
                        before = np.array_equal(base_values[net], wanted)
                        after = np.array_equal(result, wanted)
                        mended += after and not before
                        broken += before and not after
                if not broken and mended >= least and (best is None or mended > best[0]):
                    best = (mended, f, level)
        if best is None:
            return base_design
        mended, f, level = best
        tie = patch.net(f"tie_{f}")
        master = "TIEHIx1_ASAP7_75t_R" if level else "TIELOx1_ASAP7_75t_R"
        loads = [(inst, pin) for inst, pin in base_design.loads.get(f, []) if pin not in ("SI", "SE", "CLK")]
        patch.cell(f"eco_tie_{len(patch.cells)}", master, {("H" if level else "L"): tie},
                   centroid(places, [n for n, _ in loads]))
        for inst, pin in loads:
            patch.rewire(inst, pin, tie)
        log(f"tie: {f} ({len(loads)} loads) tied to {level}, mending {mended} endpoints")
        base_design = Netlist.patched(frozen, patch)
    return base_design


class _Overlay(dict):
    """Trial values over the simulated ones"""

    def __init__(self, trial, base):
        super().__init__()
        self.trial, self.base = trial, base

    def get(self, key, default=None):
        if key in self.trial:
            return self.trial[key]
        return self.base.get(key, default)


def general_pass(args, frozen, new, patch, values, ports, places, chains, protected=()):
    """Copy the new netlist's cones into every endpoint that still differs, and add its new registers"""
    if args.no_general:
        log("general: skipped")
        return
    base_design = Netlist.patched(frozen, patch)
    base_values = simulate(base_design, sources_for(base_design, values, ports))
    new_values = simulate(new, sources_for(new, values, ports))
    register_of, added, dropped = register_names(base_design, new)
    added = [name for name in added if name not in protected]
    log(f"general: {len(register_of)} registers matched by name, {len(added)} new, {len(dropped)} of the frozen "
        f"netlist absent from the new one")
    for name in dropped[:40]:
        log(f"general:   absent {name}")
    places = dict(places)
    for name, _, _, near in patch.cells:
        places.setdefault(name, near)
    matcher = Matcher(base_design, new, base_values, new_values, places)

    # Place each new register at the registers of its own module
    # Place each new register among the frozen registers that its data input reads, or else at the
    # registers of its own module. The median keeps one far source from pulling it away.
    def support(name):
        found, seen, stack = set(), set(), [new.insts[name][1]["D"]]
        while stack and len(seen) < 4000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = new.driver.get(net)
            if source is None:
                continue
            if new.sequential(source[0]):
                start = register_of.get(source[0], source[0])
                if start in places and start in base_design.insts:
                    found.add(start)
                continue
            master, pins = new.insts[source[0]]
            stack += [n for p, n in pins.items() if new.cells[master]["pins"].get(p, (None,))[0] == "input"]
        return found

    def home(name):
        near = support(name)
        if near:
            xs = sorted(places[n][0] for n in near)
            ys = sorted(places[n][1] for n in near)
            return (xs[len(xs) // 2], ys[len(ys) // 2])
        parts = register_base(name).split(".")
        for depth in range(len(parts) - 1, 0, -1):
            prefix = ".".join(parts[:depth]) + "."
            near = [n for n in base_design.insts if n.startswith(prefix) and n in places and base_design.register(n)]
            if near:
                return centroid(places, near)
        raise PatchError(f"no placed register near {name}")

    registers, flops, data = {}, [], {}
    for name in added:
        master = new.insts[name][0]
        if master not in SCAN_FLOP:
            raise PatchError(f"new register {name} is a {master}, which has no scan twin here")
        patch.outputs[name] = patch.net(name)
        registers[name] = patch.outputs[name]
        flops.append((name, home(name)))

    # Tie the frozen flags that the new design holds constant, then rewire each endpoint that still differs
    base_design = tie_constants(frozen, base_design, new, values, ports, patch, register_of, registers, new_values,
                                args.least_mended, places, dropped)
    base_values = simulate(base_design, sources_for(base_design, values, ports))
    matcher = Matcher(base_design, new, base_values, new_values, places)
    if args.support_check:
        matcher.register_of = register_of
    mapping = {}
    changed = 0
    for kind, name, pin, net in endpoints(new, register_of):
        if name in registers:
            continue
        if kind == "pin":
            if name not in base_design.insts:
                raise PatchError(f"instance {name} of the new netlist is not in the frozen one")
            base_net = base_design.insts[name][1].get(pin)
        else:
            base_net = name
        ours = base_values.get(base_net)
        theirs = new_values.get(net)
        if theirs is None:
            raise PatchError(f"{name} {pin or ''}: no value in the new netlist")
        if ours is not None and np.array_equal(ours, theirs):
            continue
        changed += 1
        near = places.get(name) or places.get(base_design.driver.get(base_net, (None,))[0]) or \
            centroid(places, [n for n, _ in base_design.loads.get(base_net, [])])
        cone = copy_cone(net, new, matcher, patch, mapping, near, registers, register_of)
        if kind == "pin":
            log(f"general: {name} {pin} takes {cone}")
            patch.rewire(name, pin, cone)
            continue
        driver, driver_pin = base_design.driver[base_net]
        if base_design.insts[driver][0].startswith("BUF"):
            log(f"general: port {name} through {driver} takes {cone}")
            patch.rewire(driver, "A", cone)
        else:
            log(f"general: port {name} takes {cone} through a new buffer")
            patch.rewire(driver, driver_pin, patch.net(f"{name}_old"))
            patch.cell(f"eco_port_{re.sub(r'[^A-Za-z0-9_]', '_', name)}", "BUFx4f_ASAP7_75t_R", {"A": cone, "Y": name},
                       places[driver])
    log(f"general: {changed} endpoints differ from the new netlist")
    if args.support_check:
        log(f"general: {matcher.rejected} matched nets refused for other sources, {matcher.unknown} with sources "
            f"past the search limit")

    # Data of the new registers
    for name, place in flops:
        data[name] = copy_cone(new.insts[name][1]["D"], new, matcher, patch, mapping, place, registers, register_of)

    # Clock each new register from a leaf of its own clock and stitch it into a chain of that clock
    by_root = {}
    for name, place in flops:
        by_root.setdefault(clock_root(new, new.insts[name][1]["CLK"]), []).append((name, place))
    clocks = {}
    for root, group in sorted(by_root.items()):
        base_root = root if root[0] == "port" else ("gate", root[1])
        leaves = clock_leaves(base_design, places, args.cluster, base_root)
        if not leaves:
            raise PatchError(f"no clock leaf of {root} in the frozen netlist")
        clocks.update(hook_clocks(group, leaves, patch, args.cluster, args.reach))
        port = root[1] if root[0] == "port" else clock_root(base_design, base_design.insts[root[1]][1]["CLK"])[1]
        stitch(chains, group, base_design, patch, places, port)
    for name, place in flops:
        master = SCAN_FLOP[new.insts[name][0]]
        patch.cell(name, master, {"CLK": clocks[name], "D": data[name], "QN": patch.outputs[name],
                                  "SE": patch.scan[name]["SE"], "SI": patch.scan[name]["SI"]}, place)
    log(f"general: {len(flops)} new registers, {len(patch.cells)} cells and {len(patch.rewires)} rewired pins in the patch")


def buffer_far_reads(frozen, patch, places, reach):
    """Read each frozen net that a new cell takes from afar through a new buffer beside that net's
    nearest pin, so the frozen net gains one input pin and no long branch"""
    far = {}
    for index, (name, master, pins, place) in enumerate(patch.cells):
        library = frozen.cells[master]["pins"]
        for pin, net in pins.items():
            if library.get(pin, (None,))[0] != "input" or pin == "CLK" or net.startswith("eco_net_"):
                continue
            if net not in frozen.driver or net.startswith(("clknet", "eclk", "mclk", "1'b")):
                continue
            members = [frozen.driver[net][0]] + [instance for instance, _ in frozen.loads.get(net, [])]
            spots = [places[member] for member in members if member in places]
            if spots and min(distance(spot, place) for spot in spots) > reach:
                far.setdefault(net, []).append((index, pin))
    for count, (net, readers) in enumerate(sorted(far.items())):
        points = [patch.cells[index][3] for index, _ in readers]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        members = [frozen.driver[net][0]] + [instance for instance, _ in frozen.loads.get(net, [])]
        spot = min((places[member] for member in members if member in places), key=lambda p: (distance(p, middle), p))
        buffered = patch.net(f"far_{net}")
        for index, pin in readers:
            name, master, pins, place = patch.cells[index]
            patch.cells[index] = (name, master, dict(pins, **{pin: buffered}), place)
        patch.cell(f"eco_far_read_{count}", "BUFx2_ASAP7_75t_R", {"A": net, "Y": buffered}, spot)
    log(f"far reads: {len(far)} frozen nets read from over {reach:g} um, each through a new buffer beside it")


def verify(frozen, new, patch, values, ports):
    """Compare every endpoint of the patched netlist with the new netlist's: registers, clock gates,
    macro inputs and output ports"""
    patched = Netlist.patched(frozen, patch)
    patched_values = simulate(patched, sources_for(patched, values, ports))
    new_values = simulate(new, sources_for(new, values, ports))
    register_of, added, _ = register_names(patched, new)
    compared, differ = 0, [(f"{name} (missing)", BITS) for name in added]
    for kind, name, pin, net in endpoints(new, register_of):
        if name in added:
            continue
        ours = patched_values.get(patched.insts[name][1].get(pin) if kind == "pin" else name)
        theirs = new_values.get(net)
        if ours is None or theirs is None:
            raise PatchError(f"{name} {pin or ''}: no value to compare")
        compared += 1
        if not np.array_equal(ours, theirs):
            differ.append((f"{name} {pin or ''}".strip(), popcount(ours ^ theirs)))
    log(f"check: {compared} endpoints compared with the new netlist under {BITS} patterns, {len(differ)} differ")
    for name, count in differ[:20]:
        log(f"check:   {name} differs in {count} patterns")
    return differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen routed layout")
    parser.add_argument("--frozen-def", required=True, help="DEF of the frozen routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--chains", required=True, help="scan chain report of the frozen layout")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty view of a macro")
    parser.add_argument("--netlist-out", help="the patched netlist, for an equivalence check before the layout")
    parser.add_argument("--least-mended", type=int, default=8, help="endpoints that a tied net must mend")
    parser.add_argument("--no-general", action="store_true",
                        help="only the release's own edits, without copying the cones that still differ")
    parser.add_argument("--out", required=True, help="patch commands for the layout")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--cluster", type=int, default=24, help="sinks of a clock leaf at most")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a new flop to a leaf buffer at most")
    parser.add_argument("--support-check", action="store_true",
                        help="reuse a frozen net of equal value only if it reads the same registers and ports")
    parser.add_argument("--far-read", type=float, default=0.0,
                        help="um from a new cell to the nearest pin of a frozen net that it reads, beyond which it reads "
                             "the net through a new buffer (top only); 0 adds none")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.platform, args.macro_lib)
        frozen = Netlist(args.frozen, cells)
        new = Netlist(args.new, cells)
        places = read_def(args.frozen_def)
        if args.level == "lane":
            patch = lane_patch(args, cells, frozen, new, places)
        else:
            patch = top_patch(args, cells, frozen, new, places)
        patch.write(args.out)
        if args.netlist_out:
            write_netlist(Netlist.patched(frozen, patch), args.frozen, args.netlist_out)
    except (PatchError, OSError, KeyError) as error:
        print(f"eco: FAIL: {error}", file=sys.stderr)
        return 1
    log(f"{len(patch.cells)} new cells, {len(patch.rewires)} rewired pins, written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
