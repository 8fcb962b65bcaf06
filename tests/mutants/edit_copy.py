#!/usr/bin/env python3
"""Write a copy of one RTL file with exactly one line replaced.

The edit is checked before the copy is written: the named line must hold
the expected text exactly, indentation included, that text must occur on no
other line of the file, and the copy must differ from the file in that line
alone.

Inputs: the RTL file, the line number, the expected text and its
replacement. Output: the copy. Exit 1 when a check fails.
"""

import argparse
import pathlib
import sys


class EditError(Exception):
    pass


def edited_lines(lines, number, old, new):
    if old == new:
        raise EditError("the replacement equals the expected text")
    if not 1 <= number <= len(lines):
        raise EditError(f"no line {number}: the file has {len(lines)} lines")
    if lines[number - 1] != old:
        raise EditError(f"line {number} holds {lines[number - 1]!r}, not {old!r}")
    matches = [index + 1 for index, line in enumerate(lines) if line == old]
    if matches != [number]:
        raise EditError(f"the expected text is on lines {matches}, not on line {number} alone")
    result = list(lines)
    result[number - 1] = new
    return result


def changed_line_numbers(before, after):
    if len(before) != len(after):
        raise EditError("the copy has another number of lines")
    return [index + 1 for index, (a, b) in enumerate(zip(before, after)) if a != b]


def write_copy(source, number, old, new, out):
    """Write the edited copy of source to out; return the changed line number."""
    text = pathlib.Path(source).read_text(encoding="utf-8")
    lines = text.split("\n")
    result = edited_lines(lines, number, old, new)
    out_path = pathlib.Path(out)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text("\n".join(result), encoding="utf-8")
    written = out_path.read_text(encoding="utf-8").split("\n")
    changed = changed_line_numbers(lines, written)
    if changed != [number]:
        raise EditError(f"the copy differs on lines {changed}, not on line {number} alone")
    return number


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True, help="RTL file to copy")
    parser.add_argument("--line", type=int, required=True, help="number of the line to replace")
    parser.add_argument("--old", required=True, help="the line's text as it must stand")
    parser.add_argument("--new", required=True, help="the line's text in the copy")
    parser.add_argument("--out", required=True, help="the copy to write")
    arguments = parser.parse_args(argv)
    try:
        write_copy(arguments.file, arguments.line, arguments.old, arguments.new, arguments.out)
    except EditError as error:
        print(f"edit_copy.py: {arguments.file}:{arguments.line}: {error}", file=sys.stderr)
        return 1
    print(f"{arguments.out}: {arguments.file} with line {arguments.line} replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
