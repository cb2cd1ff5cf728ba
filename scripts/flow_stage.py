#!/usr/bin/env python3
"""Runs one flow stage again only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def section(path, name):
    """The lines of one capitalised section of a settings file, so that a stage is not
    redone for a setting of another stage."""
    lines, inside = [], False
    for line in open(path, errors="replace"):
        if re.fullmatch(r"# [A-Z][A-Z0-9 ]*\n?", line):
            inside = line.strip() == f"# {name}"
        if inside:
            lines.append(line)
    if not lines:
        sys.exit(f"{path} has no section {name}")
    return "".join(lines).encode()


def digest(inputs, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(key for key in os.environ if key.startswith("FLOW_")):
        total.update(f"{name}={os.environ[name]}".encode())
    for entry in inputs:
        total.update(entry.encode())
        path, _, name = entry.partition("#")
        if name:
            total.update(section(path, name))
            continue
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--fail-on", action="append", default=[],
                        help="a pattern that fails the stage when a log line matches it")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.isfile(path.partition("#")[0])]
    if missing:
        sys.exit(f"{args.stamp}: missing inputs: {' '.join(missing)}")
    wanted = digest(args.inputs, command)
    if all(os.path.isfile(path) for path in args.outputs) and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.stamp}: inputs unchanged, stage kept")
                return

    for path in (args.stamp, args.log):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    started = time.time()
    print(f"{' '.join(command)}  > {args.log}", flush=True)
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(args.log, errors="replace") as log:
        text = log.read()
    failures = [line for line in text.splitlines() if any(re.search(pattern, line) for pattern in args.fail_on)]
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if result.returncode or failures or missing:
        print("\n".join(text.splitlines()[-25:]))
        for line in failures[:20]:
            print(f"failing line: {line}")
        if missing:
            print(f"outputs not written: {' '.join(missing)}")
        sys.exit(f"{args.log}: stage failed (exit {result.returncode}) after {time.time() - started:.0f} s")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.log}: done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
