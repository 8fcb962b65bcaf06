"""Every SDC's core period and crossing bounds equal its design's clk_core period.

The SDCs are those that the sign-off configurations name for each mode, every
file in constraints/, and their hand-off copies in handoff/. Each is held to
the clk_core period_ns of the design file that its configuration names, in ps:

- an SDC that sets core_period sets it once, to that period;
- a func SDC sets core_period and creates clk_core with -period $core_period;
- an SDC with set_max_delay sets core_period, and every bound is $core_period
  (one core period: the limits' max_delay_ns binds every mode).

The partition's port budgets in its sign-off configurations are written in ns,
each with its share of the period in a comment: each must be that share of
the design's period, and a share that the partition's func SDC gives as
SHARE * $core_period for the same direction.

Copies with the base grade's figures in them must fail the checks.
"""

import json
import re
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CONFIGS = ["signoff/lpm_top.toml", "signoff/lpm_band.toml"]
BAND_CONFIGS = ["signoff/lpm_band.toml", "signoff/lpm_band_eco.toml"]
BAND_SDC = "constraints/lpm_band.sdc"
BUDGET = re.compile(r"(input|output)_ns = \[(-?[0-9.]+), ([0-9.]+)\] +# (\d+)% of the period")
SDC_SHARE = re.compile(r"set_(input|output)_delay .*-max \[expr \{([0-9.]+) \* \$core_period\}\]")
FUNC_MODE = "func"
BASE_GRADE_PS = "853.333"


def design_period_ps(design_path):
    """clk_core's period_ns in the design file, in ps."""
    design = json.loads((ROOT / design_path).read_text())
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
    assert len(periods) == 1, f"{design_path}: {len(periods)} clk_core entries"
    return periods[0] * 1000.0


def sdc_modes():
    """(SDC path, mode, clk_core period in ps) for each SDC of each sign-off mode."""
    rows = []
    for config_path in CONFIGS:
        config = tomllib.loads((ROOT / config_path).read_text())
        period_ps = design_period_ps(config["design"])
        for mode in config["mode"]:
            for sdc in mode["sdc"]:
                rows.append((sdc, mode["name"], period_ps))
    return rows


def commands(text):
    """The SDC's commands: comments out, continuation lines joined."""
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def period_faults(text, mode, period_ps):
    """What in the SDC's text differs from one core period of period_ps; empty when all agree."""
    faults = []
    lines = commands(text)
    settings = [re.fullmatch(r"set\s+core_period\s+(\S+)", line) for line in lines]
    values = [match.group(1) for match in settings if match]
    clocks = [line for line in lines if line.startswith("create_clock") and re.search(r"-name\s+clk_core\b", line)]
    bounds = [line.split()[1] for line in lines if line.startswith("set_max_delay")]
    if len(values) > 1:
        faults.append(f"core_period is set {len(values)} times")
    for value in values:
        try:
            number = float(value)
        except ValueError:
            faults.append(f"core_period is {value!r}, not a figure")
            continue
        if abs(number - period_ps) > 1e-6:
            faults.append(f"core_period is {value} ps, the design's clk_core period is {period_ps:g} ps")
    if (mode == FUNC_MODE or bounds) and not values:
        faults.append("core_period is not set")
    if mode == FUNC_MODE:
        if len(clocks) != 1:
            faults.append(f"{len(clocks)} create_clock commands for clk_core")
        for clock in clocks:
            period = re.search(r"-period\s+(\S+)", clock)
            if not period or period.group(1) != "$core_period":
                faults.append(f"clk_core is not created with -period $core_period: {clock}")
    for bound in bounds:
        if bound != "$core_period":
            faults.append(f"set_max_delay {bound}, not $core_period")
    return faults


def checked_files():
    """(file, mode, period in ps): each sign-off SDC and its hand-off copy."""
    rows = []
    for sdc, mode, period_ps in sdc_modes():
        rows.append((sdc, mode, period_ps))
        copy = Path("handoff") / Path(sdc).name
        if (ROOT / copy).exists():
            rows.append((str(copy), mode, period_ps))
    return rows


def test_every_constraint_file_is_signed_off():
    named = {sdc for sdc, _, _ in sdc_modes()}
    present = {str(path.relative_to(ROOT)) for path in (ROOT / "constraints").glob("*.sdc")}
    assert present <= named, f"SDCs that no sign-off mode reads: {sorted(present - named)}"
    assert len(named) == 4


def test_design_files_agree():
    periods = {config: design_period_ps(tomllib.loads((ROOT / config).read_text())["design"])
               for config in CONFIGS}
    assert len(set(periods.values())) == 1, periods


@pytest.mark.parametrize("sdc, mode, period_ps", checked_files(), ids=lambda value: str(value))
def test_sdc_core_period(sdc, mode, period_ps):
    faults = period_faults((ROOT / sdc).read_text(), mode, period_ps)
    assert not faults, f"{sdc}: " + "; ".join(faults)


SETTING = r"(?m)^set core_period \S+\n"


def bad_copy(tmp_path, sdc, pattern, new):
    """The text of a copy of the SDC with each match of pattern replaced by new; there must be one."""
    text = (ROOT / sdc).read_text()
    changed, count = re.subn(pattern, lambda _: new, text)
    assert count >= 1, f"{sdc} has no {pattern!r}"
    copy = tmp_path / Path(sdc).name
    copy.write_text(changed)
    return copy.read_text()


def test_base_grade_period_fails(tmp_path):
    for sdc, mode, period_ps in sdc_modes():
        if mode != FUNC_MODE:
            continue
        text = bad_copy(tmp_path, sdc, SETTING, f"set core_period {BASE_GRADE_PS}\n")
        faults = period_faults(text, mode, period_ps)
        assert any("core_period is 853.333 ps" in fault for fault in faults), (sdc, faults)


def test_crossing_bound_in_figures_fails(tmp_path):
    for sdc in ["constraints/lpm_top.sdc", "constraints/lpm_top_shift.sdc"]:
        mode = FUNC_MODE if "shift" not in sdc else "shift"
        text = bad_copy(tmp_path, sdc, re.escape("set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]"),
                        "set_max_delay 853 -ignore_clock_latency -from [get_ports rst_n]")
        faults = period_faults(text, mode, design_period_ps("design.json"))
        assert faults == ["set_max_delay 853, not $core_period"], (sdc, faults)


def test_clock_in_figures_fails(tmp_path):
    text = bad_copy(tmp_path, "constraints/lpm_band.sdc", re.escape("-period $core_period"),
                    f"-period {BASE_GRADE_PS}")
    faults = period_faults(text, FUNC_MODE, design_period_ps("designs/lpm_band.json"))
    assert len(faults) == 1 and "not created with -period $core_period" in faults[0], faults


def test_shift_without_core_period_fails(tmp_path):
    text = bad_copy(tmp_path, "constraints/lpm_top_shift.sdc", SETTING, "")
    faults = period_faults(text, "shift", design_period_ps("design.json"))
    assert faults == ["core_period is not set"], faults


def test_second_setting_fails(tmp_path):
    text = bad_copy(tmp_path, "constraints/lpm_top.sdc", r"(?m)^set mgmt_period .*\n",
                    f"set mgmt_period 5000.0\nset core_period {BASE_GRADE_PS}\n")
    faults = period_faults(text, FUNC_MODE, design_period_ps("design.json"))
    assert "core_period is set 2 times" in faults, faults


def budget_faults(config_text, sdc_text, period_ns):
    """Budgets in the configuration's text that are not their stated share of period_ns, or not the SDC's."""
    faults = []
    sdc_shares = {(match.group(1), round(float(match.group(2)) * 100)) for match in
                  (SDC_SHARE.search(line) for line in commands(sdc_text)) if match}
    budgets = [BUDGET.fullmatch(line.strip()) for line in config_text.splitlines()]
    budgets = [match for match in budgets if match]
    if not budgets:
        faults.append("no budget with its share of the period")
    for match in budgets:
        direction, share, max_ns = match.group(1), int(match.group(4)), float(match.group(3))
        expected = round(share / 100 * period_ns, 3)
        if abs(max_ns - expected) > 1e-9:
            faults.append(f"{direction}_ns {max_ns:.3f} is not {share}% of {period_ns:g} ns ({expected:.3f})")
        if (direction, share) not in sdc_shares:
            faults.append(f"{direction} share {share}% is not in the SDC")
    # ns figures that stand without a stated share
    loose = [line for line in config_text.splitlines()
             if re.match(r"(input|output)_ns = \[-0\.035, 0\.", line) and not BUDGET.fullmatch(line.strip())]
    faults.extend(f"no share stated: {line}" for line in loose)
    return faults


@pytest.mark.parametrize("config", BAND_CONFIGS)
def test_partition_budgets_follow_period(config):
    design = tomllib.loads((ROOT / config).read_text())["design"]
    faults = budget_faults((ROOT / config).read_text(), (ROOT / BAND_SDC).read_text(),
                           design_period_ps(design) / 1000.0)
    assert not faults, f"{config}: " + "; ".join(faults)


def test_base_grade_budget_fails():
    text = (ROOT / BAND_CONFIGS[0]).read_text()
    period_ns = design_period_ps("designs/lpm_band.json") / 1000.0
    changed, count = re.subn(r"(input_ns = \[-0\.035, )[0-9.]+(\] +# 40% of the period)", r"\g<1>0.341\g<2>", text)
    assert count == 1
    assert budget_faults(changed, (ROOT / BAND_SDC).read_text(), period_ns) == [
        f"input_ns 0.341 is not 40% of {period_ns:g} ns ({0.4 * period_ns:.3f})"]
    sdc = (ROOT / BAND_SDC).read_text().replace("0.65 * $core_period", "0.70 * $core_period")
    assert budget_faults(text, sdc, period_ns) == ["output share 65% is not in the SDC"]
    bare = re.sub(r"(output_ns = \[-0\.035, [0-9.]+\]) +# 60% of the period", r"\g<1>", text)
    assert budget_faults(bare, (ROOT / BAND_SDC).read_text(), period_ns) == [
        f"no share stated: output_ns = [-0.035, {0.6 * period_ns:.3f}]"]
