#!/usr/bin/env python3
"""Compare the pin shapes of two abstracts of one block"""

import re
import sys


def read_pins(path):
    pins, name, layer = {}, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] in ("RECT", "POLYGON"):
                pins[name].append((layer, words[0], tuple(float(value) for value in re.findall(r"-?\d+\.?\d*", line))))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py BEFORE.lef AFTER.lef", file=sys.stderr)
        return 2
    try:
        before, after = read_pins(sys.argv[1]), read_pins(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"pins: FAIL: {error}")
        return 1
    problems = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            problems.append(f"{name} is gone")
        elif name not in before:
            problems.append(f"{name} is new")
        elif sorted(before[name]) != sorted(after[name]):
            problems.append(f"{name} has other shapes")
    shapes = sum(len(shapes) for shapes in before.values())
    for problem in problems[:20]:
        print(f"pins: {problem}")
    if problems:
        print(f"pins: FAIL, {len(problems)} of {len(before)} pins differ")
        return 1
    print(f"pins: PASS, {len(before)} pins and {shapes} shapes are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
