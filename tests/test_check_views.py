"""Hand-off view check on good and damaged views."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
HANDOFF = ROOT / "build" / "handoff"
RESULTS = ROOT / "build" / "flow" / "{0}" / "orfs" / "results" / "ihp-sg13g2" / "{0}" / "base" / "6_final.def"


def run_check(folder):
    command = [sys.executable, str(ROOT / "scripts" / "check_views.py"), str(folder)]
    command += [f"--def={level}={str(RESULTS).format(level)}" for level in ("acq_part", "acq_top")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def copy_with(folder, name, text):
    """Link every view of the hand-off into folder, and write one file anew."""
    if not (HANDOFF / "MANIFEST.csv").is_file():
        pytest.fail("build/handoff has no views: run make handoff RUN=NAME first")
    for view in HANDOFF.iterdir():
        (folder / view.name).symlink_to(view)
    (folder / name).unlink()
    (folder / name).write_text(text)


def test_views_pass():
    result = run_check(HANDOFF)
    assert result.returncode == 0
    assert "check views: PASS" in result.stdout


def test_lef_without_top_layer(tmp_path):
    lef = (HANDOFF / "acq_top.lef").read_text()
    copy_with(tmp_path, "acq_top.lef", re.sub(r"    LAYER TopMetal2 ;\n     RECT [^\n]*\n(?=  END\nEND acq_top)", "", lef))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert re.search(r"FAIL acq_top LEF obstructions: .*missing TopMetal2", result.stdout)


def test_lef_obstruction_short_of_the_wires(tmp_path):
    lef = (HANDOFF / "acq_top.lef").read_text()
    narrowed = re.sub(r"(    LAYER TopMetal2 ;\n     RECT )[^\n]*(?= ;\n  END\nEND acq_top)", r"\g<1>20.16 42.5 3000 2074.5",
                      lef)
    assert narrowed != lef
    copy_with(tmp_path, "acq_top.lef", narrowed)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert re.search(r"FAIL acq_top LEF obstructions cover the wires: .* on TopMetal2 outside its obstruction",
                     result.stdout)


def test_fast_view_with_slow_clock_to_output(tmp_path):
    slow = (HANDOFF / "acq_top_slow.lib").read_text()
    fast = slow.replace("library (acq_top_slow)", "library (acq_top_fast)")
    fast = re.sub(r"nom_voltage : [0-9.]+", "nom_voltage : 1.32", fast)
    fast = re.sub(r"nom_temperature : [-0-9.]+", "nom_temperature : -40.0", fast)
    copy_with(tmp_path, "acq_top_fast.lib", fast)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL acq_top corner order" in result.stdout


def test_typical_view_without_hold_arcs(tmp_path):
    typical = (HANDOFF / "acq_part_typ.lib").read_text()
    copy_with(tmp_path, "acq_part_typ.lib", typical.replace("timing_type : hold_rising;", "timing_type : combinational;"))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert re.search(r"FAIL acq_part typ arcs: .*wrong: ", result.stdout)


def test_manifest_with_wrong_checksum(tmp_path):
    copy_with(tmp_path, "pin_order.rst", (HANDOFF / "pin_order.rst").read_text() + "\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL manifest" in result.stdout
