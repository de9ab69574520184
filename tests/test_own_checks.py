import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                             "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                             "fakeram_256x64.lef")]
MACRO_LIBS = [PLATFORM / "lib" / "NLDM" / name for name in ("fakeram_256x64.lib", "fakeregfile_64x64.lib")]


def run(*command):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT)


def clock_report(slow, fast, liberty=MACRO_LIBS):
    return run(sys.executable, ROOT / "scripts" / "clock_report.py", "--arrivals", CASES / slow, CASES / fast,
               "--liberty", *liberty)


# clock report
def test_clock_report_passes():
    result = clock_report("clock_slow.txt", "clock_fast.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "its Liberty states none, counted as 0 ps" in result.stdout
    assert result.stdout.endswith("clock report: PASS\n")


@pytest.mark.parametrize("slow, fast, message", [
    ("clock_slow.txt", "clock_fast_skewed.txt", "fast: skew of core_clk is 120.0 ps, over 80 ps"),
    ("clock_slow_late.txt", "clock_fast.txt", "insertion delay of core_clk is 362.0 ps, over 350 ps"),
    ("clock_slow_no_tree.txt", "clock_fast.txt", "no clock tree is built"),
    ("clock_slow_truncated.txt", "clock_fast.txt", "cannot run"),
    ("clock_slow.txt", "clock_fast_missing.txt", "cannot run"),
])
def test_clock_report_fails(slow, fast, message):
    result = clock_report(slow, fast)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
    assert result.stdout.endswith("clock report: FAIL\n")


def test_macro_internal_clock_delay_counts():
    result = clock_report("clock_slow.txt", "clock_fast.txt",
                          [CASES / "clock_macro_internal.lib", MACRO_LIBS[1]])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "fakeram_256x64/clk: 65.0 ps from its Liberty" in result.stdout
    assert "slow: skew of core_clk is 85.0 ps, over 80 ps" in result.stdout


# cell mix
@pytest.mark.parametrize("script, layout, code, line", [
    ("hold_area.py", "cells_good.def", 0, "hold-buffer area: PASS"),
    ("hold_area.py", "cells_hold_heavy.def", 1, "hold-buffer area: FAIL"),
    ("hold_area.py", "cells_missing.def", 1, "hold-buffer area: FAIL"),
    ("slvt_share.py", "cells_good.def", 0, "SLVT share: PASS"),
    ("slvt_share.py", "cells_slvt_heavy.def", 1, "SLVT share: FAIL"),
    ("slvt_share.py", "cells_missing.def", 1, "SLVT share: FAIL"),
])
def test_cell_mix(script, layout, code, line):
    result = run(sys.executable, ROOT / "scripts" / script, "--def", CASES / layout, "--lef", *LEFS)
    assert result.returncode == code, result.stdout + result.stderr
    assert result.stdout.endswith(line + "\n")


# utilization over the L
def test_outline_must_stay_the_floorplan_one():
    result = run(sys.executable, ROOT / "scripts" / "check_floorplan.py", "--def", CASES / "floorplan_outline_grown.def",
                 "--floorplan", CASES / "floorplan_good.def", "--settings", CASES / "floorplan.env",
                 "--lef", *LEFS[:2], LEFS[-1])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the outline is not the one of the floorplan" in result.stdout
    assert "utilization of this layout over the L: 18.9%" in result.stdout


# scan shift, through make so that the simulator comes from the tool settings
@pytest.mark.parametrize("netlist, code, message", [
    ("scan_chains_good.v", 0, "SCAN SHIFT PASS"),
    ("scan_enable_tied.v", 2, "chain 5: FAIL at shift"),
    ("scan_chain_open.v", 2, "FAIL chain 9 ends after 2 flops"),
])
def test_scan_shift(tmp_path, netlist, code, message):
    result = run("make", "--no-print-directory", "scan-shift", f"CHECK_NETLIST={CASES / netlist}",
                 f"CHECKS={tmp_path}")
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stdout
    assert ("scan shift: PASS" if code == 0 else "scan shift: FAIL") in result.stdout


# paths by cause
def sort_paths(table):
    return run(sys.executable, ROOT / "scripts" / "sort_paths.py", "--period", "1000", CASES / table)


def test_paths_sorted_by_cause():
    result = sort_paths("paths_sorted.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    counts = {}
    for line in result.stdout.splitlines():
        for cause in ("port budget", "macro access", "wire and detour", "logic depth", "Vt"):
            if line.startswith(cause + " ") and line.split()[len(cause.split())].isdigit():
                counts[cause] = int(line.split()[len(cause.split())])
    assert counts == {"port budget": 1, "macro access": 1, "wire and detour": 1, "logic depth": 1, "Vt": 1}
    assert "5 failing endpoints; worst slack -120.0 ps" in result.stdout


@pytest.mark.parametrize("table", ["paths_short_row.tsv", "paths_empty.tsv", "paths_missing.tsv"])
def test_paths_unreadable_table_fails(table):
    result = sort_paths(table)
    assert result.returncode != 0, result.stdout + result.stderr
