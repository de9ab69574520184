import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

from cell_models import simulate, write_shim  # noqa: E402

GATE_CELL = "ICGx1_ASAP7_75t_L"
PATCHES = [ROOT / "eco" / "eco1" / "rtl.patch", *sorted((ROOT / "gating").glob("rtl_*.patch"))]


def simulator():
    """The simulator's command line, as the tool settings give it to make."""
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "--eval",
                             "sim-run: ; @echo '$(SIM_RUN)'", "sim-run"],
                            capture_output=True, text=True, cwd=ROOT)
    command = result.stdout.strip()
    assert result.returncode == 0 and "{files}" in command, "no simulator command in the tool settings"
    assert shutil.which(command.split()[0]), f"simulator {command.split()[0]} is not installed"
    return command


def gated_sources(folder):
    """Release 1.3's RTL, made in a copy from the sources and the patches of release 1.1 and of the gating."""
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in PATCHES:
        with open(patch) as text:
            result = subprocess.run(["patch", "-d", str(folder), "-p1", "-s", "--no-backup-if-mismatch"],
                                    stdin=text, capture_output=True, text=True)
        assert result.returncode == 0, f"{patch.name} does not apply: {result.stdout}{result.stderr}"
    return folder / "rtl"


def run_unit(tmp_path, units, bench, top, change=None):
    rtl = gated_sources(tmp_path / "src")
    shim = tmp_path / "cells.v"
    write_shim({GATE_CELL}, {}, {}, shim)
    if change:
        name, old, new = change
        path = shim if name == shim.name else rtl / name
        source = path.read_text()
        assert source.count(old) == 1, f"{old} is not found once in {name}"
        path.write_text(source.replace(old, new))
    files = [shim, *(rtl / unit for unit in ["frp_clock_gate.sv", *units]), CASES / bench]
    code, log = simulate(simulator(), [str(path) for path in files], top, str(tmp_path / "sim.log"))
    return code, log


# counters: one-cycle enables, clears and core resets against an ungated reference
@pytest.mark.parametrize("change, message", [
    (None, "GATED COUNTERS PASS"),
    (("frp_counters.sv", "events[i] || clear || !rst_n", "events[i] || clear"), "after the reset: counter 0 is"),
    (("cells.v", "if (!CLK) enabled = function_enable | SE;", "enabled = function_enable | SE;"),
     "one-cycle event: counter 3 is 2"),
])
def test_gated_counters(tmp_path, change, message):
    code, log = run_unit(tmp_path, ["frp_counters.sv"], "gated_counters_tb.sv", "gated_counters_tb", change)
    assert (code == 0) == (change is None), log[-3000:]
    assert message in log, log[-3000:]
    if change:
        assert "GATED COUNTERS FAIL" in log


# AXI registers behind the divider's gate, through every kind of reset
@pytest.mark.parametrize("change, message", [
    (None, "GATED AXI RESET PASS"),
    (("frp_axi_regs.sv", "(lane0_write && write_word == CTRL_WORD) || !axi_rst_n",
      "(lane0_write && write_word == CTRL_WORD)"), "when the AXI reset ends, expected 0 and 0"),
    (("frp_axi_regs.sv", "(lane0_write && write_word == EPOCH_WORD) || !axi_rst_n",
      "(lane0_write && write_word == EPOCH_WORD)"), "when the AXI reset ends, expected 0 and 0"),
])
def test_gated_axi_resets(tmp_path, change, message):
    code, log = run_unit(tmp_path, ["frp_clocking.sv", "frp_axi_regs.sv"], "gated_axi_reset_tb.sv",
                         "gated_axi_reset_tb", change)
    assert (code == 0) == (change is None), log[-3000:]
    assert message in log, log[-3000:]
    if change:
        assert "GATED AXI RESET FAIL" in log
