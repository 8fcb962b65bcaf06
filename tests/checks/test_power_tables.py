"""The power scripts on small sign-off outputs made here: groups, SRAM clock pins with their duty and gated estimate, contributors and the duty counter's log; and each fails on a missing file, a truncated table, an unknown line or sums that do not match."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts" / "power"
CLOCK_RATE = 2.0e9          # transitions a second: 1 GHz
CE_RATE = 5.0e8
CAPTURE_DUTY = 0.25
PARTNER_DUTY = 0.5
BANK_DUTY = 0.01
PIN_W = CLOCK_RATE / 2 * (1.345 + 1.345) * 1e-12       # 2.69 mW
CE_W = CE_RATE / 2 * (0.013 + 0.013) * 1e-12
WORKLOAD_NS = 10000.0


def liberty(cell: str, clocks: list[str], enables: list[str], bus: str, clock_energy: str = "1.345, 1.345") -> str:
    """A fakeram-like Liberty: flat energy tables on the clocks, enables and one bus."""
    def pin(kind, name, values):
        return (f"    {kind}({name}) {{\n        direction : input;\n        internal_power(){{\n"
                f"            rise_power(t) {{\n                index_1 (\"0.009, 0.227\");\n"
                f"                values (\"{values}\")\n            }}\n"
                f"            fall_power(t) {{\n                index_1 (\"0.009, 0.227\");\n"
                f"                values (\"{values}\")\n            }}\n        }}\n    }}\n")
    body = "".join(pin("pin", name, clock_energy) for name in clocks)
    body += "".join(pin("pin", name, "0.013, 0.013") for name in enables)
    body += pin("bus", bus, "0.013, 0.013")
    return (f"library({cell}) {{\n    voltage_unit : \"1V\";\n    capacitive_load_unit (1,pf);\n"
            f"cell({cell}) {{\n{body}}}\n}}\n")


SRAMS = [  # instance, cell, clock pins, enables with duty
    ("g_lane[0].u_bank.u_ram", "fakeregfile_128x64", {"wclk": ("wen_in", BANK_DUTY), "rclk": ("ren_in", BANK_DUTY)}),
    ("g_lane[1].u_bank.u_ram", "fakeregfile_128x64", {"wclk": ("wen_in", BANK_DUTY), "rclk": ("ren_in", BANK_DUTY)}),
    ("u_capture_ram.u_ram", "fakeram7_64x256", {"clk": ("ce_in", CAPTURE_DUTY)}),
    ("u_partner_ram.u_ram", "fakeram7_128x64", {"clk": ("ce_in", PARTNER_DUTY)}),
]
ALLOWANCE_MW = {"fakeram7_64x256": 2.0, "fakeram7_128x64": 2.0, "fakeregfile_128x64": 3.0}


def instance_row(name, cell, internal, switching, leakage):
    return f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}"


def figures(rows, macro_extra_mw, groups):
    """report.json figures of instance rows (name, cell, internal, switching, leakage) and groups."""
    internal = sum(row[2] for row in rows) * 1e3
    switching = sum(row[3] for row in rows) * 1e3
    leakage = sum(row[4] for row in rows) * 1e3
    total = internal + switching + leakage + macro_extra_mw
    values = {"power_mw": total, "internal_power_mw": internal, "switching_power_mw": switching,
              "leakage_power_mw": leakage, "workload_ns": WORKLOAD_NS, "pad_power_mw": 0.0}
    for group, names in groups.items():
        values[group] = sum(sum(row[2:5]) for row in rows if row[0] in names) * 1e3
    values["macro_power_mw"] += macro_extra_mw
    return values


def report(path: Path, values: dict, run: str):
    path.write_text(json.dumps({
        "verdict": "PASS", "release": True, "name": path.parent.name,
        "figures": values,
        "checks": {"power": {"items": [{"name": "total", "text": f"{values['power_mw']:.2f} mW on the run {run}, "
                                        "mode func, corner TT"}], "notes": []}}}))


def make_band(root: Path, sram_internal_scale: float = 1.0, gated: tuple = ()) -> Path:
    """A partition's sign-off copy, netlist and limits; the SRAMs named in gated have their pins behind a clock gate."""
    band = root / "lpm_band"
    (band / "power").mkdir(parents=True)
    (band / "activity").mkdir()
    rows, activity, netlist = [], [("clk_core", CLOCK_RATE, 0.5)], []
    for index, (name, cell, clocks) in enumerate(SRAMS):
        enables = sorted({enable for enable, _ in clocks.values()} | ({"we_in"} if "ce_in" in str(clocks) else set()))
        behind = name in gated
        internal = sum(PIN_W * (duty if behind else 1.0) for _, duty in clocks.values())
        internal += sum(CE_W for enable in enables if enable == "ce_in")
        rows.append((name, cell, internal * sram_internal_scale, 1e-8, 1.289e-4))
        for pin, (enable, duty) in clocks.items():
            activity.append((f"{name}.{pin}", CLOCK_RATE * (duty if behind else 1.0), 0.5 * (duty if behind else 1.0)))
            activity.append((f"{name}.{enable}", CE_RATE if enable == "ce_in" else 0.0, duty))
            net = f"sram_clock_{index}{pin}"
            netlist.append(f" BUFx16f_ASAP7_75t_L sram_clock_{index}{pin}_b (.A(first_{index}{pin}),\n    .Y({net}));")
            rows.append((f"sram_clock_{index}{pin}_b", "BUFx16f_ASAP7_75t_L", 1.0e-6, 2.0e-6, 1e-9))
            if behind:
                gate = f"u_gate_{index}{pin}.u_icg"
                netlist.append(f" ICGx1_ASAP7_75t_R \\{gate}  (.ENA(en_{index}{pin}),\n    .GCLK(first_{index}{pin}),\n"
                               f"    .SE(scan_en),\n    .CLK(clknet_leaf_0));")
                rows.append((gate, "ICGx1_ASAP7_75t_R", 4.0e-7, 1.0e-8, 3e-10))
            else:
                netlist.append(f" BUFx4_ASAP7_75t_L sram_clock_first_{index}{pin}_b (.A(clknet_leaf_0),\n"
                               f"    .Y(first_{index}{pin}));")
                rows.append((f"sram_clock_first_{index}{pin}_b", "BUFx4_ASAP7_75t_L", 1.0e-6, 1.0e-6, 1e-9))
        if "we_in" in enables:
            activity.append((f"{name}.we_in", 0.0, 0.0))
        activity.append((f"{name}.addr[0]", 1.0e9, 0.5))
        pins = ",\n    ".join(f".{pin}(sram_clock_{index}{pin})" for pin in clocks)
        netlist.append(f" {cell} \\{name}  (.addr(n{index}),\n    {pins});")
    rows += [("clkbuf_leaf_0_clk_core", "BUFx12_ASAP7_75t_L", 1.0e-4, 2.0e-4, 1e-9),
             ("g_lane[0].u_lane.acc_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 2.0e-6, 1.0e-7, 1e-9),
             ("_100_", "FAx1_ASAP7_75t_R", 1.0e-6, 1.0e-6, 1e-9)]
    (band / "power/instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        + "\n".join(instance_row(*row) for row in rows) + "\n")
    lines = [f'set "::so::activity({name.replace("[", chr(92) + "[").replace("]", chr(92) + "]")})" '
             f'{{{rate:g} {share:g}}}' for name, rate, share in activity]
    (band / "activity/activity.tcl").write_text("\n".join(lines) + "\n")
    libs = {"fakeram7_64x256": liberty("fakeram7_64x256", ["clk"], ["ce_in", "we_in"], "addr"),
            "fakeram7_128x64": liberty("fakeram7_128x64", ["clk"], ["ce_in", "we_in"], "addr"),
            "fakeregfile_128x64": liberty("fakeregfile_128x64", ["wclk", "rclk"], ["wen_in", "ren_in"], "addr")}
    for index, text in enumerate(libs.values()):
        (band / f"power/macro{index}.lib").write_text(text)
    (band / "lpm_band.v").write_text("module lpm_band (clk_core);\n" + "\n".join(netlist) + "\nendmodule\n")
    values = figures(rows, 10.0, {"clock_power_mw": {row[0] for row in rows if row[1].startswith("ICG")
                                                     or row[0].startswith(("clkbuf", "sram_clock"))},
                                  "sequential_power_mw": {"g_lane[0].u_lane.acc_q[0]$_DFF_P_"},
                                  "combinational_power_mw": {"_100_"},
                                  "macro_power_mw": {name for name, *_ in SRAMS}})
    report(band / "report.json", values, "test=rounds")
    (root / "band.limits.toml").write_text(
        "[power]\nmacro_mw = { fakeram7_64x256 = 2.0, fakeram7_128x64 = 2.0, fakeregfile_128x64 = 3.0 }\n"
        "[[goal]]\nfigure = \"power_mw\"\nmax = 28.0\n")
    (root / "top.limits.toml").write_text("[[goal]]\nfigure = \"power_mw\"\nmax = 232.0\n")
    return band


def make_top(root: Path, band_mw: float) -> Path:
    top = root / "lpm_top"
    (top / "power").mkdir(parents=True)
    rows = [("u_band0", "lpm_band", 0.0, 0.0, 0.0), ("u_band1", "lpm_band", 0.0, 0.0, 0.0),
            ("clkbuf_0_clk_core", "BUFx12_ASAP7_75t_L", 1.0e-3, 2.0e-3, 1e-8)]
    (top / "power/instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        + "\n".join(instance_row(*row) for row in rows) + "\n")
    values = figures(rows, 2 * band_mw, {"clock_power_mw": {"clkbuf_0_clk_core"}, "sequential_power_mw": set(),
                                         "combinational_power_mw": set(), "macro_power_mw": set()})
    report(top / "report.json", values, "test=workload")
    return top


def levels(tmp_path: Path, scale: float = 1.0, gated: tuple = ()) -> tuple[Path, Path]:
    band = make_band(tmp_path, scale, gated)
    band_mw = json.loads((band / "report.json").read_text())["figures"]["power_mw"]
    return band, make_top(tmp_path, band_mw)


def run(script: str, *args) -> subprocess.CompletedProcess:
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                          capture_output=True, text=True, timeout=60)


def sram_table(tmp_path, band, top, *extra):
    return run("sram_clock_table.py", "--band", band, "--top", top, "--netlist", band / "lpm_band.v",
               "--band-limits", tmp_path / "band.limits.toml", "--top-limits", tmp_path / "top.limits.toml", *extra)


def test_groups(tmp_path):
    band, top = levels(tmp_path)
    done = run("groups_table.py", "--band", band, "--top", top, "--band-limits", tmp_path / "band.limits.toml")
    assert done.returncode == 0, done.stderr
    macro = json.loads((band / "report.json").read_text())["figures"]["macro_power_mw"]
    assert f"macro_power_mw less allowance   {macro - 10.0:,.3f}" in done.stdout
    assert "SRAM allowance (power.macro_mw) 10.000" in done.stdout
    assert "top's own cells (instances.tsv) n/a         3.000" in done.stdout
    assert "power/total: " in done.stdout and "on the run test=rounds" in done.stdout


def test_groups_truncated_table_fails(tmp_path):
    band, top = levels(tmp_path)
    table = band / "power/instances.tsv"
    text = table.read_text()
    cut = text.index("clkbuf_leaf_0_clk_core")
    table.write_text(text[: cut + 30])
    done = run("groups_table.py", "--band", band, "--top", top, "--band-limits", tmp_path / "band.limits.toml")
    assert done.returncode == 1
    assert f"instances.tsv:{text[:cut].count(chr(10)) + 1}: unparsed line" in done.stderr


def test_groups_table_cut_at_a_line_end_fails(tmp_path):
    band, top = levels(tmp_path)
    table = band / "power/instances.tsv"
    table.write_text("".join(table.read_text().splitlines(keepends=True)[:-3]))
    done = run("groups_table.py", "--band", band, "--top", top, "--band-limits", tmp_path / "band.limits.toml")
    assert done.returncode == 1
    assert "instances.tsv and the allowance give" in done.stderr


def test_groups_missing_report_fails(tmp_path):
    band, top = levels(tmp_path)
    (top / "report.json").unlink()
    done = run("groups_table.py", "--band", band, "--top", top, "--band-limits", tmp_path / "band.limits.toml")
    assert done.returncode == 1
    assert "report.json: missing" in done.stderr


def test_groups_that_do_not_add_up_fail(tmp_path):
    band, top = levels(tmp_path)
    data = json.loads((top / "report.json").read_text())
    data["figures"]["power_mw"] += 1.0
    (top / "report.json").write_text(json.dumps(data))
    done = run("groups_table.py", "--band", band, "--top", top, "--band-limits", tmp_path / "band.limits.toml")
    assert done.returncode == 1
    assert "of its own cells" in done.stderr


def test_sram_pins_and_gated_estimate(tmp_path):
    band, top = levels(tmp_path)
    done = sram_table(tmp_path, band, top)
    assert done.returncode == 0, done.stderr
    lines = done.stdout.splitlines()
    capture = next(line for line in lines if line.startswith("u_capture_ram.u_ram    clk  ce_in"))
    assert "25.0000%" in capture and f"{PIN_W * 1e3:.3f}" in capture and f"{PIN_W * CAPTURE_DUTY * 1e3:.3f}" in capture
    assert "2,500 of 10,000" in capture
    gated = PIN_W * (CAPTURE_DUTY + PARTNER_DUTY + 4 * BANK_DUTY)
    band_mw = json.loads((band / "report.json").read_text())["figures"]["power_mw"]
    estimate = band_mw - (6 * PIN_W - gated) * 1e3
    row = next(line for line in lines if line.startswith("lpm_band power_mw"))
    assert row.split()[3] == f"{estimate:.3f}" and row.split()[4] == "28.0"
    top_row = next(line for line in lines if line.startswith("lpm_top power_mw"))
    assert f"2 x {estimate:.3f} + 3.000 = {2 * estimate + 3.0:.3f}" in top_row
    # the bus pin's energy is not booked by sign-off, and is shown apart
    check = next(line for line in lines if line.startswith("u_capture_ram.u_ram    fakeram7_64x256"))
    assert check.split()[-1] == f"{1.0e9 / 2 * 0.026e-12 * 1e3:.4f}"


def test_gated_pins_measured(tmp_path):
    band, top = levels(tmp_path, gated=tuple(name for name, *_ in SRAMS))
    done = sram_table(tmp_path, band, top)
    assert done.returncode == 0, done.stderr
    lines = done.stdout.splitlines()
    # the gate is found between the pin buffer and the tree, with its power
    assert any(line.split()[2:4] == ["u_gate_2clk.u_icg", "ICGx1"] and line.split()[-1] == "0.0004"
               for line in lines if line.startswith("u_capture_ram.u_ram clk"))
    assert next(line for line in lines if line.startswith("gates ")).split()[-1] == f"{6 * 4.1e-7 * 1e3:.4f}"
    # pulses and power are the pin's own, free-running counts clk_core's rate
    capture = next(line for line in lines if line.startswith("u_capture_ram.u_ram    clk  ce_in"))
    assert capture.split()[4:9] == ["2,500", "of", "10,000", "2,500", f"{PIN_W * CAPTURE_DUTY * 1e3:.3f}"]
    assert capture.split()[9] == f"{PIN_W * 1e3:.3f}"
    band_mw = json.loads((band / "report.json").read_text())["figures"]["power_mw"]
    saved = PIN_W * (6 - CAPTURE_DUTY - PARTNER_DUTY - 4 * BANK_DUTY) * 1e3
    row = next(line for line in lines if line.startswith("lpm_band power_mw"))
    assert row.split()[2:4] == [f"{band_mw:.3f}", f"{band_mw + saved:.3f}"]
    assert "gated (mW)" not in done.stdout


def test_some_pins_gated_fails(tmp_path):
    band, top = levels(tmp_path, gated=("u_capture_ram.u_ram",))
    done = sram_table(tmp_path, band, top)
    assert done.returncode == 1
    assert "some SRAM clock pins sit behind a clock gate and some do not" in done.stderr


def test_activity_without_clk_core_fails(tmp_path):
    band, top = levels(tmp_path)
    activity = band / "activity/activity.tcl"
    activity.write_text("".join(line for line in activity.read_text().splitlines(keepends=True)
                                if "activity(clk_core)" not in line))
    done = sram_table(tmp_path, band, top)
    assert done.returncode == 1
    assert "no activity of the port clk_core" in done.stderr


def test_sram_internal_that_does_not_match_fails(tmp_path):
    band, top = levels(tmp_path, scale=1.01)
    done = sram_table(tmp_path, band, top)
    assert done.returncode == 1
    assert "Liberty x activity gives" in done.stderr


def test_activity_with_unknown_line_fails(tmp_path):
    band, top = levels(tmp_path)
    with open(band / "activity/activity.tcl", "a") as handle:
        handle.write("set_power_activity -global 0.1\n")
    done = sram_table(tmp_path, band, top)
    assert done.returncode == 1
    assert "activity.tcl:" in done.stderr and "unparsed line" in done.stderr


def test_liberty_with_slew_dependent_energy_fails(tmp_path):
    band, top = levels(tmp_path)
    (band / "power/macro0.lib").write_text(liberty("fakeram7_64x256", ["clk"], ["ce_in", "we_in"], "addr",
                                                   clock_energy="1.345, 1.5"))
    done = sram_table(tmp_path, band, top)
    assert done.returncode == 1
    assert "energy depends on slew" in done.stderr


def duty_log(path: Path, line: str) -> Path:
    path.write_text("round 3: 4367 cycles from sq_go to sq_done\nBENCH PASS\n" + line + "\n")
    return path


def test_duty_log(tmp_path):
    log = duty_log(tmp_path / "rounds.log", "SRAM_DUTY lpm_band_tb.dut.u_sram_duty cycles 1000 capture_ce 125 "
                   "partner_ce 497 bank0_wen 4 bank0_ren 8 bank1_wen 4 bank1_ren 8")
    done = run("sram_duty.py", log)
    assert done.returncode == 0, done.stderr
    assert "125 = 12.500%" in done.stdout and "497 = 49.700%" in done.stdout and "8 = 0.800%" in done.stdout


def test_duty_log_bad_line_fails(tmp_path):
    log = duty_log(tmp_path / "rounds.log", "SRAM_DUTY lpm_band_tb.dut.u_sram_duty cycles 1000 capture_ce 125")
    done = run("sram_duty.py", log)
    assert done.returncode == 1
    assert "rounds.log:3: unparsed line" in done.stderr


def test_duty_log_without_pass_fails(tmp_path):
    log = tmp_path / "rounds.log"
    log.write_text("SRAM_DUTY x.u_sram_duty cycles 1 capture_ce 0 partner_ce 0 bank0_wen 0 bank0_ren 0 "
                   "bank1_wen 0 bank1_ren 0\n")
    done = run("sram_duty.py", log)
    assert done.returncode == 1
    assert "did not print BENCH PASS" in done.stderr


def test_contributors(tmp_path):
    band, _ = levels(tmp_path)
    done = run("contributors_table.py", band)
    assert done.returncode == 0, done.stderr
    clock = next(line for line in done.stdout.splitlines() if line.startswith("clock "))
    # the leaf buffer and the pin buffer pairs of the six SRAM clock pins
    assert clock.split()[2] == clock.split()[3] == f"{0.300 + 6 * 0.003 + 6 * 0.002:.3f}"
    assert "g_lane[*].u_lane.acc_q" in done.stdout
