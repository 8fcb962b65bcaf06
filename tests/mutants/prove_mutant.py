#!/usr/bin/env python3
"""Prove that a mutant of the top changes no output, and see the proof fail on mutants that do.

For each case of the mutant's file (tests/mutants/mutant_N.toml) two copies
of lpm_top are read from the files of design.json: gold, the RTL as is, and
gate, the same files with the mutated copy of one file. A case may also edit
a file in both copies. Each edit is a checked one-line replacement
(edit_copy.py). Yosys builds a miter of the two copies and writes it as
AIGER; ABC merges the registers that stay equal (&scorr) and runs property
directed reachability (pdr) on the rest.

What the miter holds:
* the units named in 'apart' are black boxes in both copies: their outputs
  are inputs that both copies share, their inputs are outputs compared
  between the copies;
* the registers of 'cut_file' other than 'register' are cut the same way:
  their outputs are shared inputs, their next values are compared;
* every other register is kept and starts at 0, so the reset pipeline holds
  every kept unit in reset at the first clock edge;
* every output of lpm_top is compared.

Inputs: the mutant's TOML file and an output folder. Outputs in that folder:
one subfolder a case with the edited copies, the Yosys script and log, the
AIGER miter and the ABC log, and summary.json with the verdicts. Exit 0
when every case ends as its file expects (proved or different), else 1. A
case that ends undecided, times out or fails to run never counts as
proved or as different.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import edit_copy  # noqa: E402

# Port lists of the kit's clock gate and SRAMs, which the units kept apart
# instantiate; the bench's models are read as black boxes only.
CELL_MODELS = [
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeregfile_128x64.sv",
]

# Register kinds that the single-clock model cannot hold.
ASYNC_REGISTERS = "t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$sr t:$dlatchsr"

PROVED = "proved"
DIFFERENT = "different"
UNDECIDED = "undecided"
FAILED = "failed to run"


def load_mutant(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def load_design(root):
    with open(root / "design.json", encoding="utf-8") as handle:
        design = json.load(handle)
    return design["top"], list(design["files"]), design["clocks"][0]["port"]


def cases_of(mutant):
    """The proof itself, then each bad input, as dicts with name, edits and expectation."""
    own = mutant["mutation"]
    cases = [{"name": "proof", "title": f"mutant {mutant['number']}", "gate": own, "both": None,
              "expect": PROVED}]
    for index, bad in enumerate(mutant.get("bad", []), start=1):
        cases.append({"name": f"bad_{index}", "title": bad["title"], "gate": bad.get("mutation", own),
                      "both": bad.get("both"), "expect": DIFFERENT})
    return cases


def edited_copy(edit, folder):
    """Write the checked copy of edit['file'] under folder, keeping its path; return the copy's path."""
    out = folder / edit["file"]
    edit_copy.write_copy(edit["file"], edit["line"], edit["old"], edit["new"], out)
    return str(out)


def side_files(files, replacements):
    return [replacements.get(name, name) for name in files]


def read_commands(files, mutant, top):
    """Yosys commands that read one copy: the partition once, then the top around it."""
    apart = " ".join(f"--blackboxed-module {name}" for name in mutant["apart"])
    partition_file = mutant["partition_file"]
    top_files = [name for name in files if not name.endswith(partition_file)]
    options = "--ignore-assertions --ignore-timing"
    return [
        "read_verilog -sv -lib " + " ".join(CELL_MODELS),
        f"read_slang --top {mutant['partition']} {options} {apart} " + " ".join(files),
        f"read_slang --top {top} {options} {apart} " + " ".join(top_files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        "opt_clean -purge",
    ]


def apart_commands(mutant):
    """Turn the units kept apart into shared inputs and compared outputs."""
    boxes = " ".join(f"t:{name}" for name in mutant["apart"])
    commands = [f"select -assert-min 1 t:{name}" for name in mutant["apart"]]
    commands += [f"expose -evert {boxes}", f"select -assert-none {boxes}"]
    return commands


def cut_commands(mutant, clock, folder, side):
    """Check the registers, keep the mutated one and cut the other registers of cut_file."""
    register = mutant["register"]
    return [
        f"select -assert-none {ASYNC_REGISTERS}",
        f"select -assert-none t:$dff %x:+[CLK] t:$dff %d w:{clock} %d",
        f"select -set kept w:{register} %ci1 t:$dff %i",
        "select -assert-count 1 @kept",
        f"select -set cut t:$dff a:src=*{mutant['cut_file']}:* %i @kept %d",
        "select -assert-min 1 @cut",
        f"tee -q -o {folder}/cut_{side}.txt select -list @cut %co1 w:* %i",
        "expose -evert-dff @cut",
        "setundef -zero",
        "opt_clean",
    ]


def side_commands(side, files, mutant, top, clock, folder):
    commands = ["design -reset"]
    commands += read_commands(files, mutant, top)
    commands += apart_commands(mutant)
    commands += cut_commands(mutant, clock, folder, side)
    commands += [f"rename {top} {side}", f"design -stash {side}"]
    return commands


def miter_commands(folder):
    return [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "delete t:$scopeinfo",
        "setundef -init -zero",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "select -assert-none t:* t:$_AND_ t:$_NOT_ t:$_DFF_P_ %u %u %d",
        f"tee -q -o {folder}/miter_stat.txt stat",
        f"write_aiger -zinit -map {folder}/miter.aim {folder}/miter.aig",
    ]


def run_logged(command, log, timeout):
    with open(log, "w", encoding="utf-8") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    check=False)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def abc_verdict(text):
    """Verdict and detail from the ABC log; anything but a clear proof or counterexample is undecided."""
    proved = "Property proved." in text and re.search(r"^Status = 1\b", text, re.M)
    found = re.search(r'Output 0 of miter "[^"]*" was asserted in frame (\d+)', text)
    status_cex = re.search(r"^Status = 0\b", text, re.M)
    if proved and not found:
        return PROVED, "property proved"
    if found and status_cex and not proved:
        return DIFFERENT, f"counterexample, outputs differ in frame {found.group(1)}"
    return UNDECIDED, "no proof and no counterexample"


def latch_counts(text):
    return [int(value) for value in re.findall(r"lat =\s*(\d+)", text)]


def run_case(case, mutant, root, out, budget_s):
    top, files, clock = load_design(root)
    folder = out / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    both = {}
    if case["both"]:
        both[case["both"]["file"]] = edited_copy(case["both"], folder / "both")
    if case["gate"]["file"] in both:
        raise edit_copy.EditError("a case may not edit one file both in both copies and in gate")
    gate = dict(both)
    gate[case["gate"]["file"]] = edited_copy(case["gate"], folder / "gate")
    script = side_commands("gold", side_files(files, both), mutant, top, clock, folder)
    script += side_commands("gate", side_files(files, gate), mutant, top, clock, folder)
    script += miter_commands(folder)
    (folder / "miter.ys").write_text("\n".join(script) + "\n", encoding="utf-8")

    start = time.monotonic()
    code = run_logged(["yosys", "-q", "-l", str(folder / "miter.log"), str(folder / "miter.ys")],
                      folder / "miter.stdout", budget_s)
    build_s = time.monotonic() - start
    result = {"case": case["name"], "title": case["title"], "expect": case["expect"],
              "build_s": round(build_s, 1)}
    if code != 0:
        result.update(verdict=FAILED, detail=f"Yosys ended with {code}, see {folder}/miter.log")
        return result

    abc = (f"read_aiger {folder}/miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; "
           f"pdr -T {budget_s}; print_status")
    start = time.monotonic()
    code = run_logged(["yosys-abc", "-c", abc], folder / "abc.log", budget_s + 60)
    result["prove_s"] = round(time.monotonic() - start, 1)
    text = (folder / "abc.log").read_text(encoding="utf-8", errors="replace")
    if code != 0:
        result.update(verdict=FAILED, detail=f"ABC ended with {code}, see {folder}/abc.log")
        return result
    verdict, detail = abc_verdict(text)
    counts = latch_counts(text)
    if len(counts) >= 2:
        result["registers"] = counts[0]
        result["registers_after_merge"] = counts[1]
    result.update(verdict=verdict, detail=detail)
    return result


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", help="the mutant's TOML file")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--budget-s", type=int, default=200, help="time limit of each proof, in seconds")
    arguments = parser.parse_args(argv)

    root = pathlib.Path.cwd()
    mutant = load_mutant(arguments.mutant)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []
    for case in cases_of(mutant):
        try:
            result = run_case(case, mutant, root, out, arguments.budget_s)
        except edit_copy.EditError as error:
            result = {"case": case["name"], "title": case["title"], "expect": case["expect"],
                      "verdict": FAILED, "detail": f"edit refused: {error}"}
        results.append(result)
        met = "as expected" if result["verdict"] == result["expect"] else "NOT AS EXPECTED"
        print(f"mutant {mutant['number']} {case['name']} ({case['title']}): {result['verdict']}, "
              f"{result['detail']}; expected {result['expect']}: {met}")
    (out / "summary.json").write_text(json.dumps(results, indent=2) + "\n", encoding="utf-8")
    return 0 if all(result["verdict"] == result["expect"] for result in results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
