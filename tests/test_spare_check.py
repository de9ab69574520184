import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF = CASES / "spare_cells.lef"


def run(*command):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT)


def spare_check(layout, *options, lef=LEF):
    return run(sys.executable, ROOT / "scripts" / "spare_check.py", "--def", CASES / layout, "--lef", lef,
               "--limit-um", "28", *options)


def test_spare_check_passes(tmp_path):
    report = tmp_path / "spare_check.rpt"
    result = spare_check("spare_good.def", "--report", report)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "logic cells 7, spare cells 24 in 2 islands" in result.stdout
    assert ("spare inputs 48 on 24 spare cells and clock gates, 0 spare cells in use, 0 open or off their island's "
            "tie net") in result.stdout
    rows = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines() if line.strip()}
    assert rows["inv"] == ["4", "25.17", "19.21", "0", "u_capture.count_reg"]
    assert rows["flop"] == ["2", "23.17", "19.92", "0", "u_lookup.state_reg"]
    assert result.stdout.endswith("spare check: PASS\n")
    islands = [line.split() for line in report.read_text().splitlines() if line.split()[:1] in (["0"], ["1"])]
    assert islands == [["0", "12.03", "10.94", "2", "1", "2", "2", "1", "1", "1", "1", "1", "12"],
                       ["1", "62.03", "10.94", "2", "1", "2", "2", "1", "1", "1", "1", "1", "12"]]


def test_spare_check_takes_spare_clock_gates():
    result = spare_check("spare_gate_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "logic cells 7, spare cells 24 in 2 islands" in result.stdout
    assert "spare clock gates 1" in result.stdout
    assert "spare inputs 51 on 25 spare cells and clock gates" in result.stdout
    result = spare_check("spare_gate_wrong.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "fault: spare_gate_0 is named as a spare clock gate but is a NAND2x1_ASAP7_75t_L" in result.stdout


def test_spare_check_fails_on_a_far_cell():
    result = spare_check("spare_far.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("1 logic cell lies further than 28 um from a spare of kind inv, the furthest u_snoop.table_valid_0 "
            "at 64.8 um") in result.stdout
    assert "   60.68  flop     spare_1_flop_0           u_snoop.table_valid_0 (DFFHQNx1_ASAP7_75t_L)" in result.stdout
    assert result.stdout.endswith("spare check: FAIL\n")


def test_spare_check_fails_on_an_open_spare_input(tmp_path):
    report = tmp_path / "spare_check.rpt"
    result = spare_check("spare_open_input.def", "--report", report)
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("spare inputs 48 on 24 spare cells and clock gates, 2 spare cells in use, 4 open or off their island's "
            "tie net") in result.stdout
    offenders = ["spare_0_nand2_1 B is on spare_1_tie, the tie net of island 1",
                 "spare_0_aoi21_0 A1 is on eco_float, which no cell output or port drives",
                 "spare_0_xor2_0 B is on _005_ while its output drives nothing",
                 "spare_1_nand2_0 B is on no net"]
    lines = report.read_text().splitlines()
    start = lines.index("spare inputs open or off their island's tie net, 4")
    assert lines[start + 1:start + 5] == offenders
    assert "fault: 4 spare inputs are open or off their island's tie net" in result.stdout
    assert result.stdout.endswith("spare check: FAIL\n")


def test_spare_check_needs_the_input_pins(tmp_path):
    lef = tmp_path / "no_pins.lef"
    kept = []
    inside = None
    for line in LEF.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            inside = words[1]
        if inside is None:
            kept.append(line)
        if words == ["END", inside]:
            inside = None
    lef.write_text("\n".join(kept) + "\n")
    result = spare_check("spare_good.def", lef=lef)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "fault: the LEF gives no input pin of NAND2x1_ASAP7_75t_L, so its spares' inputs are not checked" \
        in result.stdout


def test_spare_check_passes_a_far_cell_within_a_larger_limit():
    result = run(sys.executable, ROOT / "scripts" / "spare_check.py", "--def", CASES / "spare_far.def", "--lef", LEF,
                 "--limit-um", "65")
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("layout, message", [
    ("spare_kind_missing.def", "fault: no spare cell of kind xor2"),
    ("spare_master_wrong.def", "fault: spare_1_nand2_1 is a NOR2x1_ASAP7_75t_L, which is not of kind nand2"),
    ("spare_master_wrong.def", "fault: spare_1_mux2_0 has the unknown kind mux2"),
    ("spare_unparsed.def", "cannot run: " + str(CASES / "spare_unparsed.def")
     + " line 36: cannot read the location of u_capture.next_0"),
    ("spare_missing.def", "cannot run"),
    ("spare_kind_missing.def", "fault: the layout has no NETS section, so no spare input can be checked"),
])
def test_spare_check_fails(layout, message):
    result = spare_check(layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
    assert result.stdout.endswith("spare check: FAIL\n")


def test_spare_check_needs_a_lef_for_every_cell():
    result = spare_check("spare_good.def", lef=PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cannot run: no LEF for 13 masters, such as AO22x1_ASAP7_75t_L" in result.stdout


def test_spare_check_through_make(tmp_path):
    result = run("make", "--no-print-directory", "spare-check", f"CHECK_DEF={CASES / 'spare_good.def'}",
                 f"TECH_LEF={LEF}", "CELL_LEFS=", "SPARE_DISTANCE=28", f"CHECKS={tmp_path}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "spare_check.rpt").read_text().endswith("spare check: PASS\n")


def test_spare_check_needs_a_distance(tmp_path):
    result = run("make", "--no-print-directory", "spare-check", f"CHECK_DEF={CASES / 'spare_good.def'}",
                 "SPARE_DISTANCE=", f"CHECKS={tmp_path}")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "spare check: no distance, set SPARE_DISTANCE" in result.stdout
    assert "spare check: FAIL" in result.stdout
