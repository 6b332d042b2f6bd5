"""Layer XOR of two small layouts: a metal change passes, a change of the base layers fails."""

import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_xor.py"
ACTIV = (1, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def write_layout(path, wire_x=0, extra_activ=False, cell_x=0, via_x=None):
    """A top cell with one placed cell (Activ and Metal1), a Metal2 wire and, if asked, a via cell."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    inverter = layout.create_cell("INV")
    inverter.shapes(layout.layer(*ACTIV)).insert(kdb.Box(0, 0, 1000, 2000))
    inverter.shapes(layout.layer(*METAL1)).insert(kdb.Box(100, 100, 300, 1900))
    top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(cell_x, 0)))
    top.shapes(layout.layer(*METAL2)).insert(kdb.Box(wire_x, 3000, wire_x + 200, 9000))
    if extra_activ:
        top.shapes(layout.layer(*ACTIV)).insert(kdb.Box(5000, 5000, 6000, 6000))
    if via_x is not None:
        via = layout.create_cell("VIA1")
        via.shapes(layout.layer(*VIA1)).insert(kdb.Box(-95, -95, 95, 95))
        via.shapes(layout.layer(*METAL1)).insert(kdb.Box(-150, -150, 150, 150))
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(via_x, 4000)))
    layout.write(str(path))


def run_xor(tmp_path, **changes):
    base = tmp_path / "base.gds"
    changed = tmp_path / "changed.gds"
    write_layout(base, via_x=2000)
    write_layout(changed, **{"via_x": 2000, **changes})
    out = tmp_path / "xor.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), str(base), str(changed), "--out", str(out)],
                            capture_output=True, text=True, timeout=120, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result, out


def test_same_layout_needs_no_mask(tmp_path):
    result, out = run_xor(tmp_path)
    assert result.returncode == 0
    assert "masks: none" in out.with_suffix(".txt").read_text()


def test_moved_wire_needs_its_mask(tmp_path):
    result, out = run_xor(tmp_path, wire_x=1000)
    assert result.returncode == 0
    summary = out.with_suffix(".txt").read_text()
    assert "masks: Metal2" in summary
    assert "base layers that differ: 0" in summary
    assert "Metal2.drawing,10/0,2.400,2,0,0" in out.read_text().splitlines()


def test_moved_via_needs_via_and_metal_masks(tmp_path):
    result, out = run_xor(tmp_path, via_x=2500)
    assert result.returncode == 0
    assert "masks: Metal1, Via1" in out.with_suffix(".txt").read_text()


def test_added_active_fails(tmp_path):
    result, out = run_xor(tmp_path, extra_activ=True)
    assert result.returncode == 1
    assert "FAIL: the change draws on base layers: Activ" in result.stdout


def test_moved_cell_fails(tmp_path):
    result, _ = run_xor(tmp_path, cell_x=480)
    assert result.returncode == 1
    assert "Activ" in result.stdout.split("FAIL")[-1]


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.gds"), str(tmp_path / "none.gds"),
                             "--out", str(tmp_path / "xor.csv")], capture_output=True, text=True, timeout=60, cwd=ROOT)
    assert result.returncode != 0
