#!/usr/bin/env python3
"""Design description of an ECO, from the frozen one, on the patched copies of the RTL and testbench"""

import argparse
import json
import sys


def moved(path, folder):
    for source in ("rtl/", "tb/"):
        if path.startswith(source):
            return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="design description of the frozen release")
    parser.add_argument("out")
    parser.add_argument("--folder", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="the ECO's bench runs, each a comma-separated list of tests that one simulation runs in turn")
    args = parser.parse_args()
    design = json.load(open(args.frozen))
    design["files"] = [moved(path, args.folder) for path in design["files"]]
    design["inc"] = [moved(path + "/", args.folder).rstrip("/") for path in design.get("inc", [])]
    bench = design.get("bench")
    if not bench:
        print(f"eco: {args.frozen} has no bench", file=sys.stderr)
        return 1
    bench["files"] = [moved(path, args.folder) for path in bench["files"]]
    bench["inc"] = [moved(path + "/", args.folder).rstrip("/") for path in bench.get("inc", [])]
    # Every test of the frozen release keeps a place in the ECO's runs
    frozen_tests = [entry.split("=", 1)[1] for entry in bench["plusargs"]]
    listed = [test for run in args.runs for test in run.split(",")]
    lost = [test for test in frozen_tests if test not in listed]
    if lost:
        print(f"eco: the ECO's runs leave out {' '.join(lost)}", file=sys.stderr)
        return 1
    bench["plusargs"] = [f"+test={run}" for run in args.runs]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {args.out}, {len(design['files'])} design files, {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
