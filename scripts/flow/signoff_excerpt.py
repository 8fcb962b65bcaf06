#!/usr/bin/env python3
"""Write a short excerpt of one sign-off run for runs/signoff/.

Inputs: the run's console output (its first line names the tool and design,
then one line a check and the verdict) and the run's report.json. Output: a
text file with a header naming the command, the commit and the date, every
check's line, the items named with --item (check/item, as report.json spells
them) and the verdict. Fails if the log has no verdict or an item is missing.
"""

import argparse
import json
import pathlib
import sys

CHECK_STATES = ("PASS", "FAIL", "OPEN", "N/A", "ERROR")


def check_lines(log_lines):
    """The check, figures and verdict lines of the console output."""
    kept = []
    for line in log_lines:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in CHECK_STATES or line.startswith("figures:") or line.startswith("SIGNOFF "):
            kept.append(line.rstrip("\n"))
    return kept


def item_text(report, name):
    """The text of item check/item of the report."""
    check, _, item = name.partition("/")
    found = report["checks"].get(check)
    if found is None:
        raise KeyError(f"no check {check}")
    for entry in found["items"]:
        if entry["name"] == item:
            return f"{entry['status'].upper():5} {check}/{item}: {entry['text']}"
    raise KeyError(f"no item {item} in {check}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="console output of the run")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--command", required=True, help="the command that was run")
    parser.add_argument("--commit", required=True, help="the commit whose tree was signed off")
    parser.add_argument("--date", required=True)
    parser.add_argument("--item", action="append", default=[], help="check/item to quote; repeat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = check_lines(pathlib.Path(args.log).read_text().splitlines())
    if not lines or not lines[-1].startswith("SIGNOFF "):
        print(f"signoff_excerpt: {args.log} ends with no verdict", file=sys.stderr)
        return 1
    report = json.loads(pathlib.Path(args.report).read_text())
    try:
        items = [item_text(report, name) for name in args.item]
    except KeyError as error:
        print(f"signoff_excerpt: {error}", file=sys.stderr)
        return 1

    header = [
        f"# Excerpt of '{args.command}' on the tree of commit {args.commit}, {args.date}.",
        "# Written by scripts/flow/signoff_excerpt.py: one line a check, chosen items, the figures and the verdict.",
    ]
    checks = [line for line in lines if not line.startswith(("figures:", "SIGNOFF "))]
    tail = [line for line in lines if line.startswith(("figures:", "SIGNOFF "))]
    body = checks + ([""] + items + [""] if items else []) + tail
    pathlib.Path(args.out).write_text("\n".join(header + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
