import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [KIT / "asap7_tech_1x_201209.lef", KIT / "asap7sc7p5t_28_L_1x_220121a.lef", KIT / "fakeram_256x64.lef"]


def run_check(layout, settings="floorplan.env", flow=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(CASES / layout), "--floorplan", str(CASES / "floorplan_good.def"),
               "--settings", str(CASES / settings), "--lef", *map(str, LEFS),
               "--flow", str(flow or ROOT / "flow" / "floorplan.tcl")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_good_layout_passes():
    result = run_check("floorplan_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan check: PASS" in result.stdout


@pytest.mark.parametrize("layout, settings, message", [
    ("floorplan_cell_in_notch.def", "floorplan.env", "lie in the notch"),
    ("floorplan_macro_turned.def", "floorplan.env", "has its pins against the outline"),
    ("floorplan_pin_on_notch.def", "floorplan.env", "lies on the notch edge"),
    ("floorplan_broken_chain.def", "floorplan.env", "does not end at scan_out[0]"),
    ("floorplan_good.def", "floorplan_target_52.env", "is not within 2 points of 52%"),
    ("floorplan_good.def", "floorplan_notch_other.env", "the notch is not 78.03 um in width and height"),
])
def test_bad_layout_fails(layout, settings, message):
    result = run_check(layout, settings)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout


def test_notch_of_its_own_side_passes():
    result = run_check("floorplan_good.def", "floorplan_notch_side.env")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "notch 30.24 x 30.24 um" in result.stdout


def test_signal_layers_above_m7_fail():
    result = run_check("floorplan_good.def", flow=CASES / "routing_layers_too_high.tcl")
    assert result.returncode == 1
    assert "outside M1 to M7" in result.stdout
