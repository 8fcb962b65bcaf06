#!/usr/bin/env python3
"""Print the global router's final overflow from a stage log (grt.log).

The router prints a GRT-9038 line after each iteration, but not after the
last one, so the last GRT-9038 line may be an intermediate state. The final
state is the congestion report that follows the last iteration (GRT-0096):
its Total row ends with the overflow in tracks, and a GRT-9010 line before
it gives the gcell edges over the derated capacity, where any are. An
incremental route later in the stage prints a GRT-9010 line only where
overflow remains; such a line is printed too. A log without a final
congestion report fails: no figure is made up.
"""

import argparse
import pathlib
import re
import sys

REPORT = "GRT-0096"
TOTAL_ROW = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
OVER_EDGES = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
TIGHTEST = re.compile(r"GRT-9011\] Tightest area (.*)$")
ROUTE_START = ("GRT-0101", "GRT-0102", "GRT-9038")


class LogError(Exception):
    """The log has no final congestion report, or one that does not read."""


def last_report(lines):
    """Index of the last final congestion report's header line."""
    found = [index for index, text in enumerate(lines) if REPORT in text]
    if not found:
        raise LogError(f"no final congestion report ({REPORT})")
    return found[-1]


def total_row(lines, start):
    """(max H, max V, total overflow in tracks) from the report's Total row."""
    for text in lines[start + 1:start + 40]:
        match = TOTAL_ROW.match(text.strip())
        if match:
            return int(match.group(4)), int(match.group(5)), int(match.group(6))
        if "[INFO" in text or "[WARNING" in text or "[ERROR" in text:
            break
    raise LogError(f"the final congestion report at line {start + 1} has no Total row")


def edges_before(lines, start):
    """(edges, tracks) of the GRT-9010 line of the route that ends at the report, or None."""
    for text in reversed(lines[:start]):
        match = OVER_EDGES.search(text)
        if match:
            return int(match.group(1)), int(match.group(2))
        if any(tag in text for tag in ROUTE_START) or REPORT in text:
            return None
    return None


def final_overflow(text):
    lines = text.splitlines()
    start = last_report(lines)
    max_h, max_v, tracks = total_row(lines, start)
    over = edges_before(lines, start)
    if over is None and tracks > 0:
        raise LogError(f"the final report has {tracks} tracks over, but no GRT-9010 line gives their gcell edges")
    if over is not None and over[1] != tracks:
        raise LogError(f"GRT-9010 gives {over[1]} tracks over, the final report {tracks}")
    edges = over[0] if over else 0
    later = [(int(match.group(1)), int(match.group(2)))
             for match in map(OVER_EDGES.search, lines[start:]) if match]
    tightest = [match.group(1) for match in map(TIGHTEST.search, lines[start:]) if match]
    return {"edges": edges, "tracks": tracks, "max_h": max_h, "max_v": max_v,
            "later": later, "tightest": tightest[0] if tightest else None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the global route stage's log")
    args = parser.parse_args()

    path = pathlib.Path(args.log)
    try:
        if not path.is_file():
            raise LogError(f"{path} is missing")
        figures = final_overflow(path.read_text(errors="replace"))
    except LogError as error:
        print(f"grt_overflow: {args.log}: {error}", file=sys.stderr)
        return 1
    print(f"global route, final congestion report: overflow {figures['tracks']} tracks on "
          f"{figures['edges']} gcell edges (max H / max V {figures['max_h']} / {figures['max_v']})")
    if figures["tightest"]:
        print(f"global route, tightest area: {figures['tightest']}")
    for edges, tracks in figures["later"]:
        print(f"global route, after incremental routes: overflow {tracks} tracks on {edges} gcell edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
