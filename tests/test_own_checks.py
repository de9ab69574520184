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


def test_clock_report_counts_sinks_behind_gates():
    result = clock_report("clock_slow_gated.txt", "clock_fast_gated.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "slow: 23 clock pins timed, the layout has 20 flops, 3 macro clock pins and 2 clock gates" in result.stdout
    rows = {tuple(line.split()[:2]): line.split()[4] for line in result.stdout.splitlines()
            if line.startswith(("slow ", "fast "))}
    assert rows[("slow", "core_clk")] == "4" and rows[("slow", "axi_clk")] == "4"


@pytest.mark.parametrize("slow, fast, message", [
    ("clock_slow_gated_missing.txt", "clock_fast_gated.txt",
     "slow: 22 clock pins timed, but the layout has 23 flops and macro clock pins"),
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


@pytest.mark.parametrize("netlist, code, message", [
    ("scan_gated_good.v", 0, "SCAN SHIFT PASS"),
    ("scan_gate_enable_shared.v", 0, "SCAN SHIFT PASS"),
    ("scan_gate_test_enable_low.v", 2, "chain 3: FAIL at shift"),
])
def test_scan_shift_through_gates(tmp_path, netlist, code, message):
    result = run("make", "--no-print-directory", "scan-shift", f"CHECK_NETLIST={CASES / netlist}",
                 f"CHECKS={tmp_path}")
    assert result.returncode == code, result.stdout + result.stderr
    assert "1 clock gates, each with its functional enable forced low" in result.stdout
    assert message in result.stdout


# four states at the clock gates
@pytest.mark.parametrize("design, code, message", [
    ("four_state_gate_good.json", 0, "1 clock gates watched, 0 with an unknown latch or GCLK after reset"),
    ("four_state_gate_no_reset.json", 2, "gate u_count_gate.u_icg: FAIL at"),
])
def test_four_state_gate(tmp_path, design, code, message):
    result = run("make", "--no-print-directory", "four-state-rtl", f"DESIGN_JSON=tests/cases/{design}",
                 f"FOUR_STATE_BENCH={CASES / 'four_state_gate_tb.sv'}", f"CHECKS={tmp_path}")
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stdout
    assert ("four-state: PASS" if code == 0 else "four-state: FAIL") in result.stdout


# register clock gating
def gating_check(tmp_path, netlist, banks, layout="gating_good.def"):
    return run("make", "--no-print-directory", "gating-check", f"CHECK_NETLIST={CASES / netlist}",
               f"BANKS={CASES / banks if banks else ''}", f"CHECK_DEF={CASES / layout}", f"CHECKS={tmp_path}")


def test_gating_check_passes(tmp_path):
    result = gating_check(tmp_path, "gating_good.v", "gating_banks.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines() if line.startswith("u_")}
    assert rows["u_replay_buffer"] == ["6", "5", "0", "2"]
    assert rows["u_axi_regs"] == ["3", "2", "3", "1"]
    assert "gates nearer their centre than their farthest flop: " in result.stdout
    assert result.stdout.endswith("gating check: PASS\n")


def test_gating_check_fails_on_an_unplaced_gate(tmp_path):
    result = gating_check(tmp_path, "gating_good.v", "gating_banks.tsv", layout="gating_gate_unplaced.def")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run: no location in" in result.stdout
    assert "gating check: FAIL" in result.stdout


@pytest.mark.parametrize("netlist, banks, message", [
    ("gating_flop_on_root.v", "gating_banks.tsv", "bank replay_buffer entry_valid[0], entry_pc[0] is marked gated "
     "but 1 of its 3 flops are behind no bank gate, such as u_replay_buffer.entry_pc[1]$_DFFE_PP_"),
    ("gating_test_enable_low.v", "gating_banks.tsv",
     "test enable of u_replay_buffer.g_entry[1].u_gate.u_icg is not driven by scan_en"),
    ("gating_good.v", "gating_banks_no_reason.tsv",
     "bank replay_buffer search_copy (line 6) is not gated and gives no reason"),
    ("gating_good.v", "gating_banks_epoch_missing.tsv", "2 flops behind a bank gate belong to no bank marked gated"),
    ("gating_good.v", "gating_banks_missing.tsv", "cannot run"),
    ("gating_good.v", None, "no gating table"),
])
def test_gating_check_fails(tmp_path, netlist, banks, message):
    result = gating_check(tmp_path, netlist, banks)
    assert result.returncode == 2, result.stdout + result.stderr
    assert message in result.stdout
    assert "gating check: FAIL" in result.stdout


# spare flops on their own clock gates
SPARE_GATING = ("GATING_SPARES=--spare-flops 'spare_*_flop_*' --spare-gates 'spare_gate_*' "
                "--spare-enable 'u_clocking.core_rst_n*/QN'")


def spare_gating_check(tmp_path, netlist):
    return run("make", "--no-print-directory", "gating-check", f"CHECK_NETLIST={CASES / netlist}",
               f"BANKS={CASES / 'gating_banks.tsv'}", f"CHECK_DEF={CASES / 'gating_spares_good.def'}",
               f"CHECKS={tmp_path}", SPARE_GATING)


def test_gating_check_passes_spares(tmp_path):
    result = spare_gating_check(tmp_path, "gating_spares_good.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("spare flops: 2 on 1 spare gates, 2 to 2 a gate, 0 elsewhere; spare gates enabled by "
            "u_clocking.core_rst_n*/QN") in result.stdout
    assert result.stdout.endswith("gating check: PASS\n")


@pytest.mark.parametrize("netlist, message", [
    ("gating_spares_on_bank.v", "1 spare flops hang on no spare gate, such as spare_1_flop_0"),
    ("gating_spares_enable.v", "enable of spare gate spare_gate_0 is not driven by u_clocking.core_rst_n*/QN"),
    ("gating_spares_enable_inverted.v",
     "enable of spare gate spare_gate_0 is not driven by u_clocking.core_rst_n*/QN"),
    ("gating_spares_functional.v", "1 flops that are not spares hang on a spare gate, such as "
     "u_replay_buffer.search_copy[0]$_DFF_P_"),
    ("gating_good.v", "no flop matches the spare pattern spare_*_flop_*"),
])
def test_gating_check_fails_spares(tmp_path, netlist, message):
    result = spare_gating_check(tmp_path, netlist)
    assert result.returncode == 2, result.stdout + result.stderr
    assert message in result.stdout
    assert "gating check: FAIL" in result.stdout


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


# bench runs that a level's sign-off bench leaves out, given as a list
def bench_runs(tmp_path, runs):
    return run("make", "--no-print-directory", "bench-runs", "DESIGN_JSON=tests/cases/bench_runs_design.json",
               f"BENCH_RUNS={runs}", f"CHECKS={tmp_path}")


def test_bench_runs_pass_every_run_of_a_list(tmp_path):
    result = bench_runs(tmp_path, '"+test=pass +seed=1" "+test=pass +seed=2"')
    assert result.returncode == 0, result.stdout + result.stderr
    assert "run +test=pass +seed=1: PASS" in result.stdout
    assert "run +test=pass +seed=2: PASS" in result.stdout
    assert result.stdout.endswith("bench runs: PASS\n")


def test_bench_runs_fail_on_one_run_of_a_list(tmp_path):
    result = bench_runs(tmp_path, '"+test=pass +seed=1" "+test=stale"')
    assert result.returncode == 2, result.stdout + result.stderr
    assert "run +test=pass +seed=1: PASS" in result.stdout
    assert "run +test=stale: FAIL" in result.stdout
    assert result.stdout.endswith("bench runs: FAIL\n")
