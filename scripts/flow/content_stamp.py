#!/usr/bin/env python3
"""Write a SHA-256 stamp of files and settings, touching it only when it changes.

A make target that depends on the stamp is then redone when the content of
its inputs changes, and not when only their dates do.

The stamp records every path relative to the project root (--root, by
default the current folder, where make runs): an input given by an absolute
path under the root, and the root's absolute path inside a setting's value,
are written as relative paths. A build copied with its checkout to another
folder thus keeps its stamps. Paths outside the root are kept as given.

Inputs: the stamp file, the input files, the settings (NAME=VALUE) and the
products. Output: the stamp, holding the digest; --show prints the text
that the digest is taken of.
"""

import argparse
import hashlib
import os
import pathlib
import re
import sys


def root_prefixes(root):
    """The root as given and, if it differs, with its links resolved."""
    given = os.path.abspath(root)
    resolved = os.path.realpath(root)
    return [given] if given == resolved else [given, resolved]


def recorded_path(path, roots):
    """The path as the stamp records it: relative to the root when it lies under it."""
    if not os.path.isabs(path):
        return path
    for root in roots:
        normal = os.path.normpath(path)
        if normal == root:
            return "."
        if normal.startswith(root + os.sep):
            return pathlib.PurePath(os.path.relpath(normal, root)).as_posix()
    return path


def recorded_setting(setting, roots):
    """The setting with each absolute path under the root written relative to it."""
    for root in roots:
        start = r"(?<![^\s=\"':;,])" + re.escape(root)
        setting = re.sub(start + "/", "", setting)
        setting = re.sub(start + r"(?=$|[\s\"':;,])", ".", setting)
    return setting


def recorded_lines(paths, settings, roots):
    """The text that the digest is taken of, one line an input or setting."""
    inputs = sorted({recorded_path(path, roots): path for path in paths}.items())
    lines = []
    for name, path in inputs:
        content = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
        lines.append(("input", name, content))
    for setting in settings:
        lines.append(("setting", recorded_setting(setting, roots), None))
    return lines


def digest(lines):
    sha = hashlib.sha256()
    for kind, text, content in lines:
        if kind == "input":
            sha.update(text.encode())
            sha.update(b"\0")
            sha.update(bytes.fromhex(content))
        else:
            sha.update(b"setting\0")
            sha.update(text.encode())
            sha.update(b"\0")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("files", nargs="*", help="input files")
    parser.add_argument("--setting", action="append", default=[],
                        help="a NAME=VALUE that the stage depends on")
    parser.add_argument("--product", action="append", default=[],
                        help="a result of the stage; if one is missing, the stamp is renewed")
    parser.add_argument("--root", default=".", help="the project root (default: the current folder)")
    parser.add_argument("--show", action="store_true", help="print the text that the digest is taken of")
    args = parser.parse_args()

    missing = [path for path in args.files if not pathlib.Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"content_stamp: missing input {path}", file=sys.stderr)
        return 1

    lines = recorded_lines(args.files, args.setting, root_prefixes(args.root))
    if args.show:
        for kind, text, content in lines:
            print(f"{kind} {text}" + (f" sha256 {content}" if content else ""))
    value = digest(lines) + "\n"
    stamp = pathlib.Path(args.stamp)
    products_present = all(pathlib.Path(path).exists() for path in args.product)
    if stamp.is_file() and stamp.read_text() == value and products_present:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
