#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import json
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r'\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^)\s]*)\s*\)')
DECLARATION = re.compile(r'\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$')


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip('\\')


def read_cells(model_files):
    outputs = {}
    for path in model_files:
        for match in re.finditer(r'^module\s+(\w+)(.*?)^endmodule', Path(path).read_text(), re.S | re.M):
            pins = set()
            for line in re.findall(r'^\s*output\s+([^;]+);', match.group(2), re.M):
                pins.update(pin.strip() for pin in line.split(','))
            outputs[match.group(1)] = pins
    return outputs


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = {}
        for statement in body.split(';')[1:]:
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, high, low, port = declaration.groups()
                width = int(high) - int(low) + 1 if high else 0
                self.ports[port] = (direction, width)
                continue
            # Keep a plain assign as a buffer, since write_verilog joins two ports that way
            if statement.strip().startswith('assign'):
                alias = re.fullmatch(r'\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)\s*', statement)
                if not alias:
                    fail(f"{name}: unparsed assign: {statement.strip()[:80]}")
                self.instances[f"assign {alias.group(1)}"] = ('assign', {'A': net_name(alias.group(2)),
                                                                         'Y': net_name(alias.group(1))})
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) == 'wire':
                continue
            cell, instance, body_text = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body_text):
                if net.startswith('{'):
                    pins[pin] = [net_name(bit) for bit in net[1:-1].split(',')]
                elif net:
                    pins[pin] = net_name(net)
            self.instances[net_name(instance)] = (cell, pins)

    def index(self, cells, blocks):
        # Record the loads of every net, taking each bit of a block's bus pin apart
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            if cell in blocks:
                block = blocks[cell]
                for pin, nets in pins.items():
                    direction, width = block.ports[pin]
                    if direction != 'input':
                        continue
                    bits = nets if isinstance(nets, list) else [nets]
                    for offset, net in enumerate(bits):
                        bit_name = f"{pin}[{width - 1 - offset}]" if width else pin
                        self.loads.setdefault(net, []).append((instance, bit_name))
            elif cell in cells:
                for pin, net in pins.items():
                    if pin not in cells[cell]:
                        self.loads.setdefault(net, []).append((instance, pin))

    def pin_net(self, instance, pin, blocks):
        cell, pins = self.instances[instance]
        bit = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
        if cell in blocks and bit:
            width = blocks[cell].ports[bit.group(1)][1]
            nets = pins.get(bit.group(1))
            return nets[width - 1 - int(bit.group(2))] if nets else None
        return pins.get(pin)


def scan_endpoints(module, start, cells, blocks):
    # Follow the net through buffers and inverters to the scan loads that it reaches
    found = []
    frontier = [(start, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r'scan_out\[(\d+)\]', net)
        if port and net in module.port_bits:
            found.append(('port', int(port.group(1)), None, inverted))
        for instance, pin in module.loads.get(net, []):
            cell = module.instances[instance][0]
            base = re.sub(r'_ASAP7_75t_\w+$', '', cell)
            block_pin = re.fullmatch(r'scan_in\[(\d+)\]', pin)
            if cell in blocks and block_pin:
                found.append(('block', instance, int(block_pin.group(1)), inverted))
            elif pin == 'SI':
                found.append(('flop', instance, None, inverted))
            elif base.startswith(('DLL', 'DHL')) and pin == 'D':
                found.append(('latch', instance, base, inverted))
            elif re.match(r'(BUF|HB|INV|CKINV|assign$)', base) and cell in cells:
                output = next(iter(cells[cell]))
                next_net = module.instances[instance][1].get(output)
                if next_net:
                    frontier.append((next_net, inverted ^ base.startswith(('INV', 'CKINV'))))
    return found


def trace_chain(module, bit, cells, blocks, block_chains):
    # Walk from scan_in[bit] to a scan output, through flops, latches and the block's own chains
    chain = {'flops': [], 'latches': [], 'inverted': 0}
    net = f"scan_in[{bit}]"
    while True:
        ends = scan_endpoints(module, net, cells, blocks)
        where = chain['flops'][-1] if chain['flops'] else f"scan_in[{bit}]"
        if not ends:
            return None, f"the chain breaks after {where} (flop {len(chain['flops'])})"
        if len(ends) > 1:
            return None, f"the chain forks after {where} into {len(ends)} scan loads"
        kind, instance, detail, inverted = ends[0]
        chain['inverted'] ^= inverted
        if kind == 'port':
            if instance != bit:
                return None, f"the chain ends at scan_out[{instance}]"
            return chain, None
        if kind == 'flop':
            cell = module.instances[instance][0]
            output = 'QN' if 'QN' in cells[cell] else 'Q'
            chain['flops'].append(instance)
            chain['inverted'] ^= output == 'QN'
            net = module.instances[instance][1].get(output)
        elif kind == 'latch':
            chain['latches'].append((instance, detail))
            net = module.instances[instance][1].get('Q')
        else:
            inner = block_chains[detail]
            chain['flops'] += [f"{instance}.{flop}" for flop in inner['flops']]
            chain['latches'] += [(f"{instance}.{latch}", kind) for latch, kind in inner['latches']]
            chain['inverted'] ^= inner['inverted']
            net = module.pin_net(instance, f"scan_out[{detail}]", blocks)
        if not net:
            return None, f"{instance} drives no chain net"
        if len(chain['flops']) > len(module.instances):
            return None, "the chain loops"


def read_report(path):
    if not Path(path).is_file():
        fail(f"missing chain report {path}")
    # Read a header line per chain, then one indented flop name a line
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r'chain (\d+) clock (\w+) length (\d+) first (\S+) last (\S+)', line)
        member = re.fullmatch(r'  (\S+)', line)
        if header:
            current = {'clock': header.group(2), 'length': int(header.group(3)),
                       'first': header.group(4).replace('\\', ''), 'last': header.group(5).replace('\\', ''),
                       'flops': []}
            chains[int(header.group(1))] = current
        elif member and current is not None:
            current['flops'].append(member.group(1).replace('\\', ''))
        else:
            fail(f"{path}:{number}: unparsed line: {line[:100]}")
    # Check each chain's list against its header
    for chain, entry in chains.items():
        flops = entry['flops']
        if len(flops) != entry['length'] or not flops or flops[0] != entry['first'] or flops[-1] != entry['last']:
            fail(f"{path}: chain {chain} lists {len(flops)} flops against its header")
    return chains


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing netlist {path}")
        print(f"scan: reading {path}")
        text = Path(path).read_text()
        for match in re.finditer(r'^module\s+(\w+)(.*?)^endmodule', text, re.S | re.M):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


def trace(args):
    # Read the cells and netlists
    cells = read_cells(args.models)
    cells['assign'] = {'Y'}
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    block = modules.get(args.block) if args.block else None
    if args.block and block is None:
        fail(f"no module {args.block} in {' '.join(args.netlist)}")
    blocks = {args.block: block} if block else {}
    missing = sorted({cell for module in modules.values() for cell, _ in module.instances.values()}
                     - set(cells) - set(modules) - set(args.macro))
    if missing:
        fail(f"no model for {' '.join(missing[:10])}")

    # Trace the block's own chains first, so the top can run through them
    errors = 0
    block_chains = {}
    if block:
        block.index(cells, {})
        block.port_bits = {f"scan_out[{bit}]" for bit in range(block.ports['scan_out'][1])}
        for bit in range(block.ports['scan_in'][1]):
            chain, error = trace_chain(block, bit, cells, {}, {})
            if error:
                print(f"scan: FAIL {args.block} chain {bit}: {error}")
                errors += 1
            block_chains[bit] = chain

    # Trace every scan port of the top
    top.index(cells, blocks)
    width = top.ports['scan_in'][1]
    top.port_bits = {f"scan_out[{bit}]" for bit in range(width)}
    top_report = read_report(args.report)
    block_report = read_report(args.block_report) if block else {}
    block_bits = block.ports['scan_in'][1] if block else 0
    lanes = sum(1 for cell, _ in top.instances.values() if cell == args.block)
    if block and set(block_report) != set(range(block_bits)):
        print(f"scan: FAIL {args.block_report} lists chains {sorted(block_report)}, the block has {block_bits}")
        errors += 1
    own_bits = set(range(lanes * block_bits, width))
    if set(top_report) != own_bits:
        print(f"scan: FAIL {args.report} lists chains {sorted(top_report)}, expected {sorted(own_bits)}")
        errors += 1

    # Compare each traced chain with its report entry
    chains = []
    for bit in range(width):
        if bit < lanes * block_bits:
            report = block_report.get(bit % block_bits)
            prefix = f"u_lane{bit // block_bits}."
            name = f"lane {bit // block_bits} chain {bit % block_bits}"
        else:
            report = top_report.get(bit)
            prefix = ''
            name = f"chain {bit}"
        if block and bit < lanes * block_bits and block_chains.get(bit % block_bits) is None:
            print(f"scan: FAIL scan_in[{bit}] ({name}): the block's chain is broken")
            errors += 1
            continue
        chain, error = trace_chain(top, bit, cells, blocks, block_chains)
        if error is None and report is None:
            error = "no chain report entry"
        expected = [prefix + flop for flop in report['flops']] if report else []
        if error is None and len(chain['flops']) != len(expected):
            error = f"the netlist holds {len(chain['flops'])} flops and the report {len(expected)}"
        elif error is None and chain['flops'] != expected:
            position = next(index for index, (flop, listed) in enumerate(zip(chain['flops'], expected)) if flop != listed)
            error = f"flop {position + 1} is {chain['flops'][position]} in the netlist and {expected[position]} in the report"
        if error:
            print(f"scan: FAIL scan_in[{bit}] ({name}): {error}")
            errors += 1
            continue
        high_latches = [latch for latch, kind in chain['latches'] if not kind.startswith('DLL')]
        if high_latches:
            print(f"scan: FAIL scan_in[{bit}] ({name}): {high_latches[0]} is open in the high phase, "
                  f"so it does not hold the chain's last bit against the next capture")
            errors += 1
            continue
        print(f"scan: scan_in[{bit}] ({name}, {report['clock']}): {len(chain['flops'])} flops, "
              f"{len(chain['latches'])} latches, output {'inverted' if chain['inverted'] else 'true'}")
        chains.append({'bit': bit, 'name': name, 'clock': report['clock'], 'length': report['length'],
                       'latches': len(chain['latches']),
                       'inverted': chain['inverted']})

    # Write the chain table and the testbench sizes
    longest = max(chain['length'] for chain in chains) if chains else 0
    pattern_bits = longest + 64
    cycles = pattern_bits + longest + 16
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'chains.json').write_text(json.dumps({'bits': width, 'chains': chains}, indent=1) + '\n')
    (out / 'scan_chains.svh').write_text(
        f"// Written by scripts/scan_shift.py from {' '.join(args.netlist)}\n"
        f"localparam int SCAN_BITS = {width};\n"
        f"localparam int PATTERN_BITS = {pattern_bits};\n"
        f"localparam int CYCLES = {cycles};\n")
    if errors:
        fail(f"{errors} of {width} chains could not be traced")
    print(f"scan: traced {len(chains)} chains, {pattern_bits} pattern bits in {cycles} cycles")


def latency(stream, expected):
    # Find the smallest delay at which the stream repeats the expected bits to its end
    for delay in range(len(stream)):
        if expected.startswith(stream[delay:]):
            return delay
    return None


def check(args):
    # Read the streams that the testbench wrote
    table = json.loads(Path(args.chains).read_text())
    if not Path(args.streams).is_file():
        fail(f"missing simulation streams {args.streams}")
    streams = {}
    finished = False
    for number, line in enumerate(Path(args.streams).read_text().splitlines(), 1):
        match = re.fullmatch(r'(in|early|late) (\d+) ([01xz]+)', line)
        if match:
            streams[(match.group(1), int(match.group(2)))] = match.group(3)
        elif line == 'done':
            finished = True
        else:
            fail(f"{args.streams}:{number}: unparsed line: {line[:100]}")
    if not finished:
        fail(f"{args.streams} ends before the shift is done")

    # Judge each chain at both strobes
    failures = 0
    print(f"{'port':>12}  {'chain':<18} {'clock':<5} {'report':>6} {'measured':>8} "
          f"{'early':>5} {'latches':>7} {'output':<8} {'x':>4}  result")
    for chain in table['chains']:
        bit = chain['bit']
        stream_in = streams.get(('in', bit))
        late = streams.get(('late', bit))
        early = streams.get(('early', bit))
        if not (stream_in and late and early):
            print(f"{'scan_out[' + str(bit) + ']':>12}  {chain['name']:<18} missing from the streams  FAIL")
            failures += 1
            continue
        flip = str.maketrans('01', '10')
        expected = stream_in.translate(flip) if chain['inverted'] else stream_in
        measured = latency(late, expected)
        measured_early = latency(early, expected)
        unknown = sum(1 for value in late[chain['length']:] if value not in '01')
        notes = []
        if measured is None:
            opposite = latency(late, expected.translate(flip)) is not None
            notes.append('opposite polarity' if opposite else 'no match')
        elif measured != chain['length']:
            notes.append('length')
        elif measured_early != chain['length'] + chain['latches']:
            notes.append('latch phase')
        if unknown:
            notes.append('unknown after flush')
        result = 'PASS' if not notes else 'FAIL (' + ', '.join(notes) + ')'
        failures += bool(notes)
        print(f"{'scan_out[' + str(bit) + ']':>12}  {chain['name']:<18} {chain['clock']:<5} {chain['length']:>6} "
              f"{'-' if measured is None else measured:>8} {'-' if measured_early is None else measured_early:>5} "
              f"{chain['latches']:>7} {'inverted' if chain['inverted'] else 'true':<8} {unknown:>4}  {result}")

    # Count the scan ports left without a chain
    traced = len(table['chains'])
    if traced != table['bits']:
        print(f"scan: {table['bits'] - traced} scan ports have no traced chain")
        failures += table['bits'] - traced
    print(f"scan: {table['bits'] - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest='step', required=True)
    tracer = steps.add_parser('trace', help='trace every chain and write the testbench sizes')
    tracer.add_argument('--netlist', nargs='+', required=True)
    tracer.add_argument('--top', required=True)
    tracer.add_argument('--report', required=True)
    tracer.add_argument('--block', help='hardened block whose chains the top runs through')
    tracer.add_argument('--block-report')
    tracer.add_argument('--models', nargs='+', required=True)
    tracer.add_argument('--macro', nargs='*', default=[], help='modules without scan, such as memories')
    tracer.add_argument('--out', required=True)
    checker = steps.add_parser('check', help='judge the simulated streams against the traced chains')
    checker.add_argument('--chains', required=True)
    checker.add_argument('--streams', required=True)
    args = parser.parse_args()
    trace(args) if args.step == 'trace' else check(args)


if __name__ == '__main__':
    main()
