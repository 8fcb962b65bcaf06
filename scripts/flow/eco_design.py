#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's sources.

An ECO's patched copy (mk/eco.mk) holds rtl/, tb/ and design.json. Its
design.json still names rtl/... and tb/... from the project's root; this
rewrites those paths to the copy's folder, given from the project's root, so
that sign-off reads the patched sources. Paths outside rtl/ and tb/ (the
specification, the model) are left as they are.
"""

import argparse
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/")


def moved(path, prefix):
    if path.startswith(COPIED):
        return f"{prefix}/{path}"
    return path


def rewrite_list(paths, prefix):
    return [moved(path, prefix) for path in paths]


def rewrite(design, prefix):
    for key in ("files", "inc"):
        if key in design:
            design[key] = rewrite_list(design[key], prefix)
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = rewrite_list(bench[key], prefix)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the copy's design.json, rewritten in place")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    args = parser.parse_args()

    path = pathlib.Path(args.design)
    design = json.loads(path.read_text())
    rewrite(design, args.prefix.rstrip("/"))
    missing = [name for name in design.get("files", []) + design.get("bench", {}).get("files", [])
               if not pathlib.Path(name).is_file()]
    if missing:
        for name in missing:
            print(f"eco_design: {name} is missing in the copy", file=sys.stderr)
        return 1
    path.write_text(json.dumps(design, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
