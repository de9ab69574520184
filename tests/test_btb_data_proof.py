import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PATCHES = [ROOT / "eco" / "eco1" / "rtl.patch", *sorted((ROOT / "gating").glob("rtl_*.patch"))]


def apply(patch, folder):
    with open(patch) as text:
        result = subprocess.run(["patch", "-d", str(folder), "-p1", "-s", "--no-backup-if-mismatch"],
                                stdin=text, capture_output=True, text=True)
    assert result.returncode == 0, f"{patch.name} does not apply: {result.stdout}{result.stderr}"


# The gated sources are made here as make cg-src makes them, because a fresh checkout has no build folder.
def btb_data_proof(tmp_path, case=None):
    source = tmp_path / "src"
    shutil.copytree(ROOT / "rtl", source / "rtl")
    for patch in [*PATCHES, *([CASES / case] if case else [])]:
        apply(patch, source)
    return subprocess.run(["make", "--no-print-directory", "btb-data-proof", f"CG_SRC={source}",
                           f"CHECKS={tmp_path / 'checks'}"], capture_output=True, text=True, cwd=ROOT)


def test_btb_data_proof_passes(tmp_path):
    result = btb_data_proof(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.endswith("btb-data proof: PASS\n")


@pytest.mark.parametrize("case, message", [
    ("btb_data_target_from_resolve.patch", "failed assertion frp_btb_data_top."),
    ("btb_data_gate_term_rewritten.patch",
     "formal copy: frp_btb.sv: 'init_busy || (update_here[b] && !lookup_here[b])' is found 0 times, not once"),
])
def test_btb_data_proof_fails(tmp_path, case, message):
    result = btb_data_proof(tmp_path, case)
    assert result.returncode != 0, result.stdout + result.stderr
    assert message in result.stdout
    assert result.stdout.endswith("btb-data proof: FAIL\n")


def test_btb_data_proof_needs_the_gated_sources(tmp_path):
    result = subprocess.run(["make", "--no-print-directory", "btb-data-proof", f"CG_SRC={tmp_path / 'none'}",
                             f"CHECKS={tmp_path / 'checks'}"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0, result.stdout + result.stderr
    assert result.stdout.endswith("btb-data proof: FAIL\n")
