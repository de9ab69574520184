import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBS = [PLATFORM / "lib" / "NLDM" / name for name in ("asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
                                                      "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
                                                      "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz")]
FAST_LIBS = [PLATFORM / "lib" / "NLDM" / name for name in ("asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
                                                           "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
                                                           "asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz")]
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
GOOD = {"sdc": "views_tile_func.sdc", "lib": "views_tile_slow.lib", "lef": "views_tile.lef",
        "arrivals": "views_tile_arrivals.tsv"}


def check_views(tmp_path, only, corners=("slow",), corner_spefs=None, **cases):
    """Runs the check on views of the tile case, each file taken from the good set unless named. Corner SPEFs,
    by corner, are added beside the SPEF for all corners."""
    files = dict(GOOD, **cases)
    views = tmp_path / "views"
    views.mkdir()
    shutil.copyfile(CASES / "views_tile.v", views / "tile.v")
    shutil.copyfile(CASES / "views_tile.spef", views / "tile.spef")
    for corner, case in (corner_spefs or {}).items():
        shutil.copyfile(CASES / case, views / f"tile_{corner}.spef")
    shutil.copyfile(CASES / files["sdc"], views / "func.sdc")
    shutil.copyfile(CASES / files["lib"], views / "tile_slow.lib")
    shutil.copyfile(CASES / files["lef"], views / "tile.lef")
    shutil.copyfile(CASES / files["arrivals"], views / "macro_clock_arrivals.tsv")
    command = [sys.executable, ROOT / "scripts" / "check_views.py", "--views", views, "--design", "tile",
               "--modes", "func", "--corners", *corners, "--libs", "slow", *LIBS, "--libs", "fast", *FAST_LIBS,
               "--macros", "DFFHQNx1_ASAP7_75t_L", "--macro-clock-pins", "2", "--tech-lef", TECH_LEF,
               "--settings", CASES / "views_tile_pins.env", "--only", only, "--out", tmp_path / "out"]
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT)


def test_good_views_pass(tmp_path):
    result = check_views(tmp_path, "sdc,liberty,clock,lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func.sdc: budgets on core_clk count from first/CLK" in result.stdout
    assert "no arcs, drives no cell (unread): spare" in result.stdout
    assert "no arcs, constant 0, driven by a tie cell: tied" in result.stdout
    assert result.stdout.endswith("hand-off views: PASS\n")


# hand-off SDC
@pytest.mark.parametrize("sdc, message", [
    ("views_tile_sourced.sdc", "source is no SDC command"),
    ("views_tile_sourced.sdc", "set_input_delay reads a variable"),
    ("views_tile_unmatched.sdc", "reading the constraints: Warning"),
    ("views_tile_unconstrained.sdc", "check_setup: There is 1 output port missing set_output_delay (y)"),
])
def test_bad_sdc_fails(tmp_path, sdc, message):
    result = check_views(tmp_path, "sdc", sdc=sdc)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
    assert "hand-off SDC: FAIL" in result.stdout


def test_sourced_sdc_cannot_reach_the_procedures(tmp_path):
    result = check_views(tmp_path, "sdc", sdc="views_tile_sourced.sdc")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "func slow: " in result.stdout and "sdc.tcl" in result.stdout


# parasitics by corner
def test_corner_parasitics_pass(tmp_path):
    spefs = {"slow": "views_tile.spef", "fast": "views_tile.spef"}
    result = check_views(tmp_path, "sdc", corners=("slow", "fast"), corner_spefs=spefs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "parasitics at fast: tile_fast.spef" in result.stdout
    assert result.stdout.endswith("hand-off views: PASS\n")


def test_each_corner_reads_its_own_parasitics(tmp_path):
    spefs = {"slow": "views_tile.spef", "fast": "views_tile_unknown_net.spef"}
    result = check_views(tmp_path, "sdc", corners=("slow", "fast"), corner_spefs=spefs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "parasitics at slow: tile_slow.spef" in result.stdout
    assert "parasitics at fast: tile_fast.spef" in result.stdout
    assert "func fast: reading the parasitics: Warning" in result.stdout
    assert "func slow: reading the parasitics" not in result.stdout
    assert "hand-off SDC: FAIL" in result.stdout


def test_one_corner_parasitics_alone_fails(tmp_path):
    result = check_views(tmp_path, "sdc", corners=("slow", "fast"), corner_spefs={"slow": "views_tile.spef"})
    assert result.returncode == 1, result.stdout + result.stderr
    assert "tile_fast.spef is missing" in result.stdout
    assert "hand-off SDC: FAIL" in result.stdout


# timing model
def test_output_without_arc_fails(tmp_path):
    result = check_views(tmp_path, "liberty", lib="views_tile_no_arc.lib")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "output y has no arc against the clock, and the netlist shows no reason" in result.stdout
    assert "timing models: FAIL" in result.stdout


# macro clock arrivals
def test_late_arrival_fails(tmp_path):
    result = check_views(tmp_path, "clock", arrivals="views_tile_arrivals_late.tsv")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "second/CLK: 75.0 ps in the file" in result.stdout
    assert "macro clock arrivals: FAIL" in result.stdout


# LEF abstract
@pytest.mark.parametrize("lef, message", [
    ("views_tile_pin_in_notch.lef", "pin a has a shape in or on the notch, on M4"),
    ("views_tile_notch_blocked.lef", "obstructions cover the notch on 1 layers: M1"),
])
def test_bad_abstract_fails(tmp_path, lef, message):
    result = check_views(tmp_path, "lef", lef=lef)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
    assert "LEF abstract: FAIL" in result.stdout
