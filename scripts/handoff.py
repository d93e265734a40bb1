#!/usr/bin/env python3
"""Hand-off set assembly"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read()


# Check that every stage was built from the checked-out sources
# A stamp lists the sha256 of each input. Inputs under build/ are the products of earlier stages, which their
# own stamps cover, so only the repository's files are compared.
def check_stamps(pairs):
    for stamp, product in pairs:
        if not os.path.isfile(stamp):
            raise HandoffError(f"no stamp {stamp}")
        if not os.path.isfile(product):
            raise HandoffError(f"no product {product} of {stamp}")
        if os.path.getmtime(product) < os.path.getmtime(stamp):
            raise HandoffError(f"{product} is older than its stamp {stamp}, so its stage did not finish")
        listed = 0
        for line in read_text(stamp).splitlines()[1:]:
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                raise HandoffError(f"unread line in {stamp}: {line}")
            digest, path = match.groups()
            if path.startswith("build/"):
                continue
            if not os.path.isfile(path):
                raise HandoffError(f"{stamp} lists {path}, which is not in the checkout")
            if sha256(path) != digest:
                raise HandoffError(f"{product} was built from another version of {path} ({stamp})")
            listed += 1
        print(f"handoff: {product} built from the checked-out sources ({listed} files)")


# Read the exit code of each step that the target ran
# A required step writes reports whose completeness can't be read from them, so it must end with code 0.
def read_steps(work, steps, required):
    codes = {}
    for step in steps + required:
        path = os.path.join(work, "steps", f"{step}.status")
        if not os.path.isfile(path):
            raise HandoffError(f"step {step} did not run, no {path}")
        text = read_text(path).strip()
        if not text.isdigit():
            raise HandoffError(f"unread exit code '{text}' in {path}")
        codes[step] = int(text)
        if step in required and codes[step] != 0:
            raise HandoffError(f"step {step} ended with exit code {codes[step]}, see {path[:-len('.status')]}.log")
    return codes


# Put one file into the set
def deliver(source, destination, out, layouts=None):
    if not os.path.isfile(source):
        raise HandoffError(f"no file {source}")
    if os.path.getsize(source) == 0:
        raise HandoffError(f"{source} is empty")
    if layouts is not None and os.path.getmtime(source) < layouts:
        raise HandoffError(f"{source} is older than the routed layouts")
    target = os.path.join(out, destination)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    return target


# Combine a flat session's hold results into one report
# The session prints its worst slacks last, after every report is written, so a log without that line
# belongs to a session that stopped early.
def flat_report(folder, layouts):
    log = os.path.join(folder, "flat.log")
    parts = {name: os.path.join(folder, name) for name in ("flat.log", "hold_histogram.rpt", "hold.rpt")}
    for name, path in parts.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"no {name} in {folder}")
        if os.path.getmtime(path) < layouts:
            raise HandoffError(f"{path} is older than the routed layouts")
    match = re.search(r"^flat: (\w+) (\w+) setup ([-+][\d.]+) ps hold ([-+][\d.]+) ps$", read_text(log), re.M)
    if not match:
        raise HandoffError(f"{log} has no final slack line, so the session stopped early")
    mode, corner, _, hold = match.groups()
    verdict = "pass" if re.search(r"^flat: pass at ", read_text(log), re.M) else "FAIL"
    lines = [
        f"Hold of gdma flat across the hierarchy, {mode} mode, {corner} corner",
        "",
        f"session log  {log}",
        f"worst slack  {hold} ps",
        f"checks       {verdict} (every check of the session, setup included)",
        "",
        "Endpoints by hold slack (ps)",
        read_text(parts["hold_histogram.rpt"]).rstrip("\n"),
        "",
        "Worst paths of each group",
        read_text(parts["hold.rpt"]).rstrip("\n"),
    ]
    return "\n".join(lines) + "\n"


def describe():
    result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise HandoffError(f"git describe failed: {result.stderr.strip()}")
    return result.stdout.strip()


def assemble(args, out):
    layouts = max(os.path.getmtime(path) for path in args.layouts)
    commit = describe()
    check_stamps(args.stamp)
    codes = read_steps(args.work, args.step, args.required)
    entries = []

    # Copy the built views and the constraints
    for target, source, destination in args.copy:
        entries.append((deliver(source, destination, out), target))

    # Copy the reports of this run
    for target, source, destination in args.report:
        entries.append((deliver(source, destination, out, layouts), target))

    # Write the flat hold reports
    for target, folder, destination in args.flat:
        path = os.path.join(out, destination)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w", encoding="utf-8") as stream:
            stream.write(flat_report(folder, layouts))
        entries.append((path, target))

    # Check the expected lines of each report
    delivered = {os.path.relpath(path, out): path for path, _ in entries}
    for destination, pattern in args.expect:
        if destination not in delivered:
            raise HandoffError(f"--expect names {destination}, which is not in the set")
        if not re.search(pattern, read_text(delivered[destination]), re.M):
            raise HandoffError(f"{destination} has no line matching '{pattern}'")

    # Record each step's exit code
    status = os.path.join(out, "STATUS")
    with open(status, "w", encoding="utf-8") as stream:
        stream.write("step\texit\tverdict\n")
        for step, code in codes.items():
            stream.write(f"{step}\t{code}\t{'pass' if code == 0 else 'FAIL'}\n")
    entries.append((status, "handoff"))

    # Write the manifest
    with open(os.path.join(out, "MANIFEST"), "w", encoding="utf-8") as stream:
        stream.write("sha256\tbytes\tcommit\ttarget\tpath\n")
        for path, target in sorted(entries, key=lambda entry: entry[0]):
            relative = os.path.relpath(path, out)
            stream.write(f"{sha256(path)}\t{os.path.getsize(path)}\t{commit}\t{target}\t{relative}\n")
    print(f"handoff: {len(entries)} files in {args.out}, built from {commit}, listed in {args.out}/MANIFEST")
    for step, code in codes.items():
        if code != 0:
            print(f"handoff: step {step} ended with exit code {code}; its reports are delivered, see {args.out}/STATUS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, replaced as a whole")
    parser.add_argument("--work", required=True, help="folder holding steps/STEP.status")
    parser.add_argument("--layouts", nargs="+", required=True, help="routed layouts that every report must be newer than")
    parser.add_argument("--copy", nargs=3, action="append", default=[], metavar=("TARGET", "SOURCE", "DEST"))
    parser.add_argument("--report", nargs=3, action="append", default=[], metavar=("TARGET", "SOURCE", "DEST"))
    parser.add_argument("--flat", nargs=3, action="append", default=[], metavar=("TARGET", "FOLDER", "DEST"))
    parser.add_argument("--expect", nargs=2, action="append", default=[], metavar=("DEST", "REGEX"))
    parser.add_argument("--stamp", nargs=2, action="append", default=[], metavar=("STAMP", "PRODUCT"))
    parser.add_argument("--step", action="append", default=[], help="step whose exit code is recorded")
    parser.add_argument("--required", action="append", default=[], help="step that must end with code 0")
    args = parser.parse_args()

    # Write the set beside the old one and put it in place only once it is complete
    # A failed run leaves no set at all, so an old set is never taken for a new one.
    partial = args.out + ".partial"
    for folder in (args.out, partial):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
    os.makedirs(partial)
    try:
        assemble(args, partial)
    except (HandoffError, OSError) as error:
        shutil.rmtree(partial, ignore_errors=True)
        print(f"handoff: FAIL: {error}")
        return 1
    os.rename(partial, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
