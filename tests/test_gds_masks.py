import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH = PLATFORM / "KLayout" / "asap7.lyt"
M1, M2, M4, GATE, V1 = (19, 0), (20, 0), (40, 0), (7, 0), (21, 0)
M4_LABEL = (40, 2)


def run(*command):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT)


def block(path, top_shapes=(), cell_shapes=(), label=(0.5, 0.9), top="frp"):
    """A row of twenty inverters under an M2 and an M4 wire, with a port label on M4."""
    layout = db.Layout()
    layout.dbu = 0.00025
    inverter = layout.create_cell("INVx2_ASAP7_75t_L")
    inverter.shapes(layout.layer(*M1)).insert(db.DBox(0.018, 0.027, 0.036, 0.243))
    inverter.shapes(layout.layer(*GATE)).insert(db.DBox(0.099, 0.0, 0.117, 0.27))
    for layer, box in cell_shapes:
        inverter.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    cell = layout.create_cell(top)
    for column in range(20):
        cell.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(column * 0.216, 0.0))))
    cell.shapes(layout.layer(*M2)).insert(db.DBox(0.0, 0.126, 4.32, 0.144))
    cell.shapes(layout.layer(*M4)).insert(db.DBox(0.4, 0.0, 0.424, 1.0))
    cell.shapes(layout.layer(*M4_LABEL)).insert(db.DText("fetch_ready", db.DTrans(db.DVector(*label))))
    for layer, box in top_shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    layout.write(str(path))
    return path


def compare(before, after, *allowed, report=None):
    command = [sys.executable, ROOT / "scripts" / "gds_masks.py", "--before", before, "--after", after,
               "--tech", TECH, "--threads", "1", "--allowed", *(allowed or ("M1", "V1", "M2", "V2", "M3"))]
    if report:
        command += ["--report", report]
    return run(*command)


def rows(text):
    return {line.split()[0]: line.split()[1:] for line in text.splitlines()
            if line.split() and line.split()[-1] in ("yes", "no")}


def test_same_layout_passes(tmp_path):
    before = block(tmp_path / "before.gds")
    after = block(tmp_path / "after.gds")
    report = tmp_path / "masks.rpt"
    result = compare(before, after, report=report)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "no layer differs" in result.stdout
    assert rows(report.read_text())["M1"] == ["19/0", "20", "20", "0.0000", "0", "yes"]
    assert result.stdout.endswith("mask compare: PASS\n")


def test_change_on_allowed_layers_passes(tmp_path):
    before = block(tmp_path / "before.gds")
    after = block(tmp_path / "after.gds", top_shapes=[(M2, (1.0, 0.5, 1.5, 0.52)), (V1, (1.0, 0.5, 1.018, 0.518))],
                  cell_shapes=[(M1, (0.15, 0.027, 0.168, 0.1))])
    result = compare(before, after)
    assert result.returncode == 0, result.stdout + result.stderr
    changed = rows(result.stdout)
    assert changed["M2"] == ["20/0", "1", "2", "0.0100", "0", "yes"]
    assert changed["V1"][:4] == ["21/0", "0", "1", "0.0003"]
    # the cell's new shape counts once for each of its twenty placements
    assert changed["M1"] == ["19/0", "20", "40", "0.0263", "0", "yes"]
    assert set(changed) == {"M1", "M2", "V1"}
    assert result.stdout.endswith("mask compare: PASS\n")


@pytest.mark.parametrize("top_shapes, cell_shapes, label, held", [
    ([(M4, (2.0, 0.0, 2.024, 1.0))], [], (0.5, 0.9), "M4"),
    ([], [(GATE, (0.15, 0.0, 0.168, 0.27))], (0.5, 0.9), "GATE"),
    ([], [], (0.5, 0.95), "M4.LABEL"),
    ([(M2, (1.0, 0.5, 1.5, 0.52)), ((200, 0), (0.0, 0.0, 1.0, 1.0))], [], (0.5, 0.9), "200/0"),
])
def test_change_on_held_layer_fails(tmp_path, top_shapes, cell_shapes, label, held):
    before = block(tmp_path / "before.gds")
    after = block(tmp_path / "after.gds", top_shapes=top_shapes, cell_shapes=cell_shapes, label=label)
    result = compare(before, after)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"fault: layers outside the allowed list differ: {held}\n" in result.stdout
    assert rows(result.stdout)[held][-1] == "no"
    assert result.stdout.endswith("mask compare: FAIL\n")


def test_held_layer_passes_once_allowed(tmp_path):
    before = block(tmp_path / "before.gds")
    after = block(tmp_path / "after.gds", top_shapes=[(M4, (2.0, 0.0, 2.024, 1.0))])
    result = compare(before, after, "M2", "M4")
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("case, message", [
    ("unreadable", "cannot run"),
    ("missing", "cannot run"),
    ("other top", "cannot run: the top cells differ, frp before and frp_eco after"),
    ("unknown layer", "cannot run: the layer map has no layer M10"),
])
def test_comparison_that_cannot_run_fails(tmp_path, case, message):
    before = block(tmp_path / "before.gds")
    after = tmp_path / "after.gds"
    allowed = ["M1", "M2"]
    if case == "unreadable":
        after.write_text("not a layout\n")
    elif case == "other top":
        block(after, top="frp_eco")
    elif case == "unknown layer":
        block(after)
        allowed.append("M10")
    result = compare(before, after, *allowed)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
    assert result.stdout.endswith("mask compare: FAIL\n")


def test_mask_compare_needs_its_inputs(tmp_path):
    result = run("make", "--no-print-directory", "mask-compare", f"MASK_BEFORE={tmp_path / 'before.gds'}",
                 "MASK_AFTER=", "ECO_LAYERS=", f"CHECKS={tmp_path}")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "mask compare: set MASK_AFTER ECO_LAYERS" in result.stdout
    assert "mask compare: FAIL" in result.stdout


def test_mask_compare_through_make(tmp_path):
    before = block(tmp_path / "before.gds")
    after = block(tmp_path / "after.gds", top_shapes=[(M4, (2.0, 0.0, 2.024, 1.0))])
    result = run("make", "--no-print-directory", "mask-compare", f"MASK_BEFORE={before}", f"MASK_AFTER={after}",
                 "ECO_LAYERS=M1 V1 M2 V2 M3", f"CHECKS={tmp_path}")
    assert result.returncode != 0, result.stdout + result.stderr
    assert (tmp_path / "masks.rpt").read_text().endswith("mask compare: FAIL\n")
