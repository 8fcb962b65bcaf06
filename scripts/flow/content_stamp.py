#!/usr/bin/env python3
"""Write a SHA-256 stamp of files and settings, touching it only when it changes.

A make target that depends on the stamp is then redone when the content of
its inputs changes, and not when only their dates do.
"""

import argparse
import hashlib
import pathlib
import sys


def digest(paths, settings):
    sha = hashlib.sha256()
    for path in paths:
        sha.update(path.encode())
        sha.update(b"\0")
        data = pathlib.Path(path).read_bytes()
        sha.update(hashlib.sha256(data).digest())
    for setting in settings:
        sha.update(b"setting\0")
        sha.update(setting.encode())
        sha.update(b"\0")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("files", nargs="*", help="input files")
    parser.add_argument("--setting", action="append", default=[],
                        help="a NAME=VALUE that the stage depends on")
    parser.add_argument("--product", action="append", default=[],
                        help="a result of the stage; if one is missing, the stamp is renewed")
    args = parser.parse_args()

    missing = [path for path in args.files if not pathlib.Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"content_stamp: missing input {path}", file=sys.stderr)
        return 1

    value = digest(sorted(set(args.files)), args.setting) + "\n"
    stamp = pathlib.Path(args.stamp)
    products_present = all(pathlib.Path(path).exists() for path in args.product)
    if stamp.is_file() and stamp.read_text() == value and products_present:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
