#!/usr/bin/env python3
"""Deliberate test bug: give every hold buffer of a placed DEF more copies at its own place (in place).

Input and output: a placed or routed DEF. Each COMPONENTS entry named hold* gets --copies more entries named
hold*_fault_N, as if the repair had fixed each hold path with several buffers. Nets are left as they are.
Exit 1 when the DEF holds no hold buffer.
"""

import argparse
import os
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(COMPONENTS\s+)(\d+)(\s*;\n)(.*?)(^END COMPONENTS)", re.M | re.S)
HOLD = re.compile(r"^(\s*-\s+)(hold\S*)(\s+.*;)\s*$", re.M)


def copies_of(entries, copies):
    """The new entries, one line each."""
    lines = []
    for lead, name, rest in HOLD.findall(entries):
        for index in range(1, copies + 1):
            lines.append(f"{lead}{name}_fault_{index}{rest}\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--copies", type=int, required=True, help="copies added to each hold buffer")
    args = parser.parse_args()

    text = args.def_file.read_text()
    section = SECTION.search(text)
    added = copies_of(section.group(4), args.copies) if section else []
    if not added:
        print(f"add_hold_buffers: {args.def_file} has no hold buffer in COMPONENTS", file=sys.stderr)
        return 1
    count = int(section.group(2)) + len(added)
    body = section.group(4) + "".join(added)
    text = text[:section.start()] + section.group(1) + str(count) + section.group(3) + body + text[section.start(5):]
    # A new file, so that a linked original stays as it was
    temporary = args.def_file.with_name(args.def_file.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, args.def_file)
    print(f"add_hold_buffers: {len(added)} hold buffers added to {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
