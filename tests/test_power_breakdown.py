import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def breakdown(report, instances, *more):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--report",
                           str(CASES / report), "--instances", str(CASES / instances), *more],
                          capture_output=True, text=True, cwd=ROOT)


def test_breakdown_passes():
    result = breakdown("power_report.json", "power_instances.tsv")
    assert result.returncode == 0, result.stderr
    rows = {line.strip().split("  ")[0]: line.split() for line in result.stdout.splitlines() if line.strip()}
    assert rows["clock network"][-2:] == ["1.50", "15.0"]
    assert rows["SRAM macros"][-2:] == ["5.50", "55.0"]
    assert rows["u_btb"][1:] == ["1", "0.80", "0.10", "0.100", "1.00", "10.0"]
    assert rows["clock tree buffers"][-2:] == ["1.10", "11.0"]
    assert rows["hold buffers"][-2:] == ["0.40", "4.0"]
    assert rows["all instances"][-2:] == ["10.00", "100.0"]


def test_added_macro_power_has_its_row():
    result = breakdown("power_report_added.json", "power_instances.tsv", "--limits", str(CASES / "power_limits.toml"))
    assert result.returncode == 0, result.stderr
    rows = {line.strip().split("  ")[0]: line.split() for line in result.stdout.splitlines() if line.strip()}
    added = [line.split()[-2:] for line in result.stdout.splitlines()
             if line.strip().startswith("macro power added by the configuration")]
    assert added == [["1.50", "13.0"], ["1.50", "13.0"]]
    assert rows["all instances"][-2:] == ["11.50", "100.0"]


@pytest.mark.parametrize("report, instances, message", [
    ("power_report.json", "power_instances_bad_line.tsv", "power_instances_bad_line.tsv:4: cannot parse"),
    ("power_report_no_clock.json", "power_instances.tsv", "has no figure clock_power_mw"),
    ("power_report_missing.json", "power_instances.tsv", "cannot read"),
    ("power_report.json", "power_instances_missing.tsv", "cannot read"),
    ("power_report.json", "power_instances_short.tsv", "the instances add up to 4.50 mW against 10.00 mW"),
    ("power_report_added.json", "power_instances.tsv", "needs --limits"),
])
def test_breakdown_fails(report, instances, message):
    result = breakdown(report, instances)
    assert result.returncode == 1
    assert message in result.stderr
    assert result.stdout == ""
