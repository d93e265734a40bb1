#!/usr/bin/env python3
"""Scan chain faults"""

import argparse
import re
import sys
from pathlib import Path


def chains_of(report):
    chains = {}
    for line in report.splitlines():
        header = re.match(r'chain (\d+) ', line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
        elif line.startswith('  '):
            current.append(line.strip().replace('\\', ''))
    return chains


def statement(text, instance):
    # Find the instance by its escaped or plain name
    match = re.search(r'(?:\\' + re.escape(instance) + r'|\b' + re.escape(instance) + r')\s+\(', text)
    if not match:
        sys.exit(f"scan_faults: no instance {instance}")
    return match.start(), text.index(';', match.start())


def reconnect(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r'\.' + pin + r'\((\\\S+ |[^)]*)\)', f'.{pin}({net})', text[start:end])
    if count != 1:
        sys.exit(f"scan_faults: {instance} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    netlist = Path(args.netlist).read_text()
    report = Path(args.report).read_text()
    chains = chains_of(report)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Cut chain 1 in its middle
    flop = chains[1][len(chains[1]) // 2]
    (out / 'cut.v').write_text(reconnect(netlist, flop, 'SI', ''))
    print(f"scan_faults: cut.v leaves the scan input of {flop} open")

    # Swap two flops of chain 2 by name
    first, second = chains[2][100], chains[2][1000]
    swapped = netlist.replace(f'\\{first} ', '\\SWAP ').replace(f'\\{second} ', f'\\{first} ')
    swapped = swapped.replace('\\SWAP ', f'\\{second} ')
    (out / 'swap.v').write_text(swapped)
    print(f"scan_faults: swap.v exchanges {first} and {second}")

    # Hold one flop of chain 3 out of shift
    flop = chains[3][len(chains[3]) // 2]
    (out / 'enable.v').write_text(reconnect(netlist, flop, 'SE', "1'b0"))
    print(f"scan_faults: enable.v ties the scan enable of {flop} low")

    # Hold one clock gate's test enable low
    gate = re.search(r'^\s*ICG\w+\s+\\?(\S+)\s+\(', netlist, re.M).group(1)
    (out / 'gate.v').write_text(reconnect(netlist, gate, 'SE', "1'b0"))
    print(f"scan_faults: gate.v ties the test enable of {gate} low")

    # Drop the indent of one flop line in the chain report
    lines = report.splitlines(keepends=True)
    lines[5] = lines[5].lstrip()
    (out / 'report.rpt').write_text(''.join(lines))
    print(f"scan_faults: report.rpt drops the indent of line 6 of {args.report}")


if __name__ == '__main__':
    main()
