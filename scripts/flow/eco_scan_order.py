#!/usr/bin/env python3
"""Write the scan chain file of an ECO variant: the base's file with the flops that the change puts on a chain.

The base's file (the flow's, 'chain N {name} ...' lines in shift order) is
read, and each line 'after PREVIOUS NEW' of the ECO's scan file puts NEW
right after PREVIOUS, on PREVIOUS's chain. Names are the instance names of
the netlist, without the flow's escapes. The result is what the scan checks
hold the traced chains to; each chain's length before and after is printed.
"""

import argparse
import pathlib
import re
import sys

WORD = re.compile(r"\{[^}]*\}|\S+")


def bare(word):
    return word.strip("{}").replace("\\", "")


def escaped(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = WORD.findall(line)
        if not words:
            continue
        if words[0] != "chain" or len(words) < 2:
            raise ValueError(f"{path}: not a chain line: {line[:60]}")
        chains.append((words[1], words[2:]))
    return chains


def read_insertions(path):
    insertions = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[0] != "after":
            raise ValueError(f"{path}:{number}: expected 'after PREVIOUS NEW'")
        insertions.append((words[1], words[2]))
    return insertions


def insert(chains, previous, new):
    places = [(index, position) for index, (_, words) in enumerate(chains)
              for position, word in enumerate(words) if bare(word) == previous]
    if len(places) != 1:
        raise ValueError(f"{previous} is on {len(places)} places of the chain file, not one")
    if any(bare(word) == new for _, words in chains for word in words):
        raise ValueError(f"{new} is already on a chain")
    index, position = places[0]
    chains[index][1].insert(position + 1, escaped(new))
    return chains[index][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's chain file")
    parser.add_argument("insertions", help="the ECO's scan file")
    parser.add_argument("--out", required=True, help="the variant's chain file")
    args = parser.parse_args()

    try:
        chains = read_chains(args.base)
        before = {name: len(words) for name, words in chains}
        for previous, new in read_insertions(args.insertions):
            chain = insert(chains, previous, new)
            print(f"eco scan: {new} after {previous} on chain {chain}")
    except ValueError as error:
        print(f"eco scan: FAIL: {error}", file=sys.stderr)
        return 1
    for name, words in chains:
        if len(words) != before[name]:
            print(f"eco scan: chain {name}: {before[name]} -> {len(words)} stages")
    lines = [" ".join(["chain", name] + words) for name, words in chains]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
