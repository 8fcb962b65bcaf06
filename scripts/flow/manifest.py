#!/usr/bin/env python3
"""Write the manifest of a hand-off: each file's name, size in bytes and SHA-256.

Input: the files. Output: one line a file, sorted by name, under a header
line. Fails, and writes nothing, if a file is missing or empty or if two
files share a name.
"""

import argparse
import hashlib
import pathlib
import sys

CHUNK = 1 << 20


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="files of the hand-off")
    parser.add_argument("--out", required=True, help="manifest to write")
    args = parser.parse_args()

    paths = [pathlib.Path(name) for name in args.files]
    bad = [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]
    if bad:
        for name in bad:
            print(f"manifest: {name} is missing or empty", file=sys.stderr)
        return 1
    names = [path.name for path in paths]
    doubles = sorted({name for name in names if names.count(name) > 1})
    if doubles:
        print(f"manifest: more than one file named {' '.join(doubles)}", file=sys.stderr)
        return 1
    lines = ["# file bytes sha256\n"]
    for path in sorted(paths, key=lambda item: item.name):
        lines.append(f"{path.name} {path.stat().st_size} {sha256(path)}\n")
    pathlib.Path(args.out).write_text("".join(lines))
    print(f"manifest: {len(paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
