#!/usr/bin/env python3
"""Run one own report and fail unless each of its misses stands in signoff/pending.

Usage: pending_gate.py [--pending FILE] -- COMMAND ARGS...
The report prints `NAME value limit PASS|FAIL` lines and exits 0 or 1.
"""

import argparse
import re
import subprocess
import sys

FIGURE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(PASS|FAIL)\s*$")


def pending_keys(path):
    keys = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ":" not in words[0]:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not command:
        parser.error("no report command given")

    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    if result.returncode not in (0, 1):
        print(f"pending_gate: the report ended with code {result.returncode}")
        return 1

    figures = [FIGURE.match(line) for line in result.stdout.splitlines()]
    figures = [match for match in figures if match]
    if not figures:
        print("pending_gate: the report printed no figure")
        return 1
    failed = [match.group(1) for match in figures if match.group(4) == "FAIL"]
    if result.returncode == 1 and not failed:
        print("pending_gate: the report failed without a failing figure")
        return 1

    keys = pending_keys(args.pending)
    unlisted = [name for name in failed if name not in keys]
    for name in failed:
        state = "pending" if name in keys else "NOT PENDING"
        print(f"pending_gate: {name} missed, {state}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
