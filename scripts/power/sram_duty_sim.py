#!/usr/bin/env python3
"""Builds a level's RTL bench in Verilator with sram_duty_count bound into every lpm_band, and runs one bench run; writes OUT/build.log and OUT/RUN.log (read by sram_duty.py).

The sources are a tree with rtl/{common,band,top}/*.sv and tb/ (bench, models,
vectors), such as release 1.3's patched copy. The run is started in OUT with a
link tb -> SRC/tb, so that the bench finds tb/vectors and nothing is written
into SRC. clk_core runs at the clk_core period_ns of --design (the project's
design.json by default), as sign-off runs the bench. Exit 1 when the build
fails, the design file gives no clk_core period, or the run does not end in
BENCH PASS.
"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
COUNTER = [HERE / "sram_duty_count.sv", HERE / "sram_duty_bind.sv"]
DESIGN = HERE.parents[1] / "design.json"
BENCH = {"band": "lpm_band_tb", "top": "lpm_top_tb"}


def core_period_ns(design: Path) -> float:
    """clk_core's period_ns in the design file."""
    try:
        clocks = json.loads(design.read_text())["clocks"]
        periods = [clock["period_ns"] for clock in clocks if clock["port"] == "clk_core"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"sram_duty_sim: no clocks in {design}: {error}")
    if len(periods) != 1 or not periods[0] > 0:
        sys.exit(f"sram_duty_sim: {design} gives no single clk_core period_ns")
    return periods[0]


def sources(src: Path, level: str) -> list[Path]:
    """The RTL, models and bench of a level, in the order of the project's sim build."""
    pkg = src / "rtl/common/lpm_pkg.sv"
    common = [p for p in sorted((src / "rtl/common").glob("*.sv")) if p != pkg]
    files = [pkg, *common, *sorted((src / "rtl/band").glob("*.sv"))]
    if level == "top":
        files += sorted((src / "rtl/top").glob("*.sv"))
    files += sorted((src / "tb/models").glob("*.sv"))
    files.append(src / f"tb/{BENCH[level]}.sv")
    missing = [str(p) for p in files if not p.is_file()]
    if missing or not pkg.is_file():
        sys.exit(f"sram_duty_sim: missing sources: {missing or [str(pkg)]}")
    return files + COUNTER


def build(src: Path, level: str, out: Path, jobs: int) -> Path:
    """Verilates and compiles the bench with the counter bound in."""
    cmd = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-j", str(jobs), "--top-module", BENCH[level], "--Mdir", str(out / "obj"), "-o", "simv",
           *map(str, sources(src, level))]
    log = out / "build.log"
    with open(log, "w") as handle:
        handle.write(" ".join(cmd) + "\n")
        handle.flush()
        done = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"sram_duty_sim: build failed, see {log}")
    return out / "obj/simv"


def run(simv: Path, src: Path, out: Path, test: str, period_ns: float) -> Path:
    """Runs one bench run from OUT at the clk_core period and checks its verdict."""
    link = out / "tb"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(src / "tb")
    log = out / f"{test}.log"
    cmd = [str(simv), f"+test={test}", f"+period_ns={period_ns}"]
    with open(log, "w") as handle:
        done = subprocess.run(cmd, cwd=out, stdout=handle, stderr=subprocess.STDOUT)
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    if done.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        sys.exit(f"sram_duty_sim: run {test} did not pass, see {log}")
    return log


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", type=Path, required=True, help="tree with rtl/ and tb/")
    parser.add_argument("--level", choices=sorted(BENCH), required=True)
    parser.add_argument("--test", required=True, help="bench run, e.g. rounds or workload")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", type=Path, default=DESIGN, help="design file with clk_core's period_ns")
    args = parser.parse_args()
    period_ns = core_period_ns(args.design)
    src = args.src.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    simv = build(src, args.level, out, min(args.jobs, 4))
    print(run(simv, src, out, args.test, period_ns))


if __name__ == "__main__":
    main()
