"""Flat timing report: the sessions' slack by mode and corner, the worst cross-level paths, and figure lines against 0.

Exit 0 when every figure line passes, 1 when one fails or a session file is missing or incomplete.
"""

import argparse
import sys
from pathlib import Path

FIGURE_KEYS = (
    "design", "mode", "corner", "partitions", "unannotated_nets", "unclocked_registers",
    "setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
    "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints", "seconds",
)


def read_session(path):
    """Figures and cross-level paths of one session file."""
    figures = {}
    paths = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("path", "worst"):
            paths.append(fields)
        elif fields[0] == "failing":
            continue  # every failing endpoint, for scripts/flat/endpoint_classes.py
        elif len(fields) == 2:
            figures[fields[0]] = fields[1]
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if not is_slack(figures[key]):
            raise ValueError(f"{path}: {key} {figures[key]!r} does not parse")
    return figures, paths


def is_slack(text):
    """True for a number or none."""
    if text == "none":
        return True
    try:
        float(text)
    except ValueError:
        return False
    return True


def slack(text):
    """A slack in ps, or None where no path is constrained."""
    return None if text == "none" else float(text)


def verdict_line(name, values):
    """NAME value limit PASS|FAIL for the worst of the values, against 0."""
    present = [value for value in values if value is not None]
    if not present:
        return f"{name} none 0 FAIL"
    worst = min(present)
    return f"{name} {worst:.2f} 0 {'PASS' if worst >= 0 else 'FAIL'}"


def session_table(sessions):
    lines = [
        "mode   corner  setup WNS   setup TNS  failing   hold WNS    hold TNS  failing  unannotated  unclocked  time",
    ]
    for figures, _ in sessions:
        lines.append(
            f"{figures['mode']:<6} {figures['corner']:<6} {figures['setup_wns_ps']:>10} "
            f"{figures['setup_tns_ps']:>11} {figures['setup_failing_endpoints']:>8} "
            f"{figures['hold_wns_ps']:>10} {figures['hold_tns_ps']:>11} "
            f"{figures['hold_failing_endpoints']:>8} {figures['unannotated_nets']:>12} "
            f"{figures['unclocked_registers']:>10} {figures['seconds']:>4} s"
        )
    return lines


def path_table(sessions):
    """The worst path of each check, then the worst cross-level paths."""
    lines = []
    for figures, paths in sessions:
        for check in ("setup", "hold"):
            worst = [path for path in paths if path[0] == "worst" and path[1] == check]
            chosen = [path for path in paths if path[0] == "path" and path[1] == check]
            lines.append(f"{figures['mode']} {figures['corner']} {check}: worst path, then the "
                         f"{len(chosen)} worst cross-level paths")
            for _, _, value, launch, capture, start, end in worst + chosen:
                lines.append(f"  {value:>9}  {launch} -> {capture}  {start} -> {end}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="session files of flat_timing.tcl")
    parser.add_argument("--out", required=True, help="text report to write")
    args = parser.parse_args()

    sessions = []
    for path in args.sessions:
        if not Path(path).is_file():
            print(f"flat timing: session {path} is missing", file=sys.stderr)
            return 1
        try:
            sessions.append(read_session(path))
        except ValueError as error:
            print(f"flat timing: {error}", file=sys.stderr)
            return 1

    design = sessions[0][0]["design"]
    partitions = sessions[0][0]["partitions"]
    header = [
        f"Flat timing of {design} with {partitions} partition instances"
        + (" (the partition alone; its ports stand for the top)" if partitions == "0" else ""),
        "slack in ps; TNS sums the failing endpoints",
        "",
    ]
    figures = [
        verdict_line("flat_setup_slack_ps", [slack(f["setup_wns_ps"]) for f, _ in sessions]),
        verdict_line("flat_hold_slack_ps", [slack(f["hold_wns_ps"]) for f, _ in sessions]),
    ]
    for figures_of_session, _ in sessions:
        tag = f"{figures_of_session['mode']}_{figures_of_session['corner'].lower()}"
        figures.append(verdict_line(f"flat_setup_slack_ps_{tag}", [slack(figures_of_session["setup_wns_ps"])]))
        figures.append(verdict_line(f"flat_hold_slack_ps_{tag}", [slack(figures_of_session["hold_wns_ps"])]))

    report = header + session_table(sessions) + [""] + path_table(sessions) + [""] + figures
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if any(line.endswith(" FAIL") for line in figures) else 0


if __name__ == "__main__":
    sys.exit(main())
