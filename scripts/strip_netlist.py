#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import re
import sys


def strip(text, ports):
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError("no module header")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise ValueError("more than one module")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no ports {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    # Turn each removed output into a wire of the same width
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            raise ValueError(f"{port} is not declared once as an output")

    # Drop cells without connections, such as taps and end caps
    removed = 0
    lines = []
    for line in text.split("\n"):
        if re.match(r"\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$", line):
            removed += 1
            continue
        lines.append(line)
    return "\n".join(lines), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text, removed = strip(handle.read(), args.remove_port)
    except (OSError, ValueError) as error:
        print(f"strip: {args.netlist}: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"strip: {args.output} without ports {' '.join(args.remove_port) or 'none'} and {removed} cells without connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
