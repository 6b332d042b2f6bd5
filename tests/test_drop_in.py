"""Drop-in check on small hand-written views and on damaged copies of them."""

import re
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from pin_table import read_def, read_lef, read_table, table, write_table  # noqa: E402

CHECK = ROOT / "scripts" / "own_drop_in.py"
GENERATOR = ROOT / "scripts" / "pin_table.py"
CASES = ROOT / "tests" / "cases" / "drop_in"
SNIPPET = CASES / "snippet"
SNIPPET_SOURCE = "hand-written snippets in tests/cases/drop_in/snippet"
ITEMS = ["acq_part outline", "acq_part pins", "acq_part macros", "acq_part grid",
         "acq_top outline", "acq_top pins", "acq_top macros", "acq_top grid", "pin order"]


@pytest.fixture
def views(tmp_path):
    """A copy of the snippet views, free to damage."""
    folder = tmp_path / "views"
    shutil.copytree(SNIPPET, folder)
    return folder


def edit(path, old, new):
    text = path.read_text()
    assert text.count(old) == 1, f"{old!r} is not in {path.name} exactly once"
    path.write_text(text.replace(old, new))


def run_check(views, tmp_path, **overrides):
    """Run the check on the views against the committed snippet tables."""
    arguments = {"part-lef": views / "acq_part.lef", "part-def": views / "acq_part.def",
                 "top-lef": views / "acq_top.lef", "top-def": views / "acq_top.def",
                 "tables": SNIPPET, "pin-order": views / "pin_order.rst", "doc-pin-order": SNIPPET / "pin_order.rst",
                 "out": tmp_path / "out"}
    arguments.update(overrides)
    command = [sys.executable, str(CHECK)]
    for name, value in arguments.items():
        command += [f"--{name}", str(value)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def verdicts(result):
    """PASS or FAIL of every item."""
    found = dict((name, verdict) for verdict, name in re.findall(r"^(PASS|FAIL) ([^:]+):", result.stdout, re.M))
    assert sorted(found) == sorted(ITEMS), f"items reported: {sorted(found)}"
    return found


def failing(result):
    return sorted(name for name, verdict in verdicts(result).items() if verdict == "FAIL")


def test_generator_reproduces_the_snippet_tables(tmp_path):
    for level in ("acq_part", "acq_top"):
        out = tmp_path / f"{level}.csv"
        subprocess.run([sys.executable, str(GENERATOR), "--lef", str(SNIPPET / f"{level}.lef"),
                        "--def", str(SNIPPET / f"{level}.def"), "--source", SNIPPET_SOURCE, "--out", str(out)],
                       check=True, cwd=ROOT)
        assert out.read_text() == (SNIPPET / f"{level}.csv").read_text()


def test_snippet_rows_read_as_written():
    rows = table(SNIPPET / "acq_part.lef", SNIPPET / "acq_part.def")
    assert rows[0] == ("outline", "acq_part", "120", "90", "BLOCK", "0 0")
    assert rows[1] == ("die", "0", "0", "120", "90")
    assert ("pin", "clk_core", "INPUT", "CLOCK", "0", "Metal4", "119.2 45.2 120 45.6") in rows
    # Two ports of one pin are kept apart, in the order of their shapes
    assert ("pin", "cand_data[0]", "OUTPUT", "SIGNAL", "0", "Metal2", "119.28 62.04 120 62.24") in rows
    assert ("pin", "cand_data[0]", "OUTPUT", "SIGNAL", "1", "Metal3", "119.28 60.04 120 60.24") in rows
    assert ("pin", "VDD", "INOUT", "POWER", "0", "TopMetal1", "10 10 14 80;60 10 64 80") in rows
    # Standard cells are no macros; a component written over two lines is read whole
    assert [row for row in rows if row[0] == "macro"] == [
        ("macro", "u_accumulator.u_mem", "RM_IHPSG13_2P_512x32_c2_bm_bist", "FIXED", "10.08", "40", "N"),
        ("macro", "u_segment_buffer.u_mem", "RM_IHPSG13_2P_512x32_c2_bm_bist", "FIXED", "10.08", "5", "FS")]


def test_grid_shapes_read_as_written():
    grid = read_def(SNIPPET / "acq_part.def")["grid"]
    assert sorted(grid) == [(net, layer) for net in ("VDD", "VSS")
                            for layer in ("Metal1", "Metal5", "TopMetal1", "via via5_6_2000_2000")]
    # A * takes the coordinate of the point before it, and a stripe written from its far end compares equal
    assert sorted(grid[("VDD", "TopMetal1")]) == ["W 4 SHAPE STRIPE 12 10 | 12 80", "W 4 SHAPE STRIPE 62 10 | 62 80"]
    assert sorted(grid[("VSS", "TopMetal1")]) == ["W 4 SHAPE STRIPE 37 10 | 37 80", "W 4 SHAPE STRIPE 87 10 | 87 80"]
    assert grid[("VDD", "Metal1")] == ["W 0.44 SHAPE FOLLOWPIN 2 3.78 | 118 3.78"]
    vias = sorted(grid[("VDD", "via via5_6_2000_2000")])
    assert len(vias) == 2 and vias[0].startswith("V via5_6_2000_2000 12 30 SHAPE STRIPE + VIARULE viagen56")


def test_equal_inputs_pass(views, tmp_path):
    result = run_check(views, tmp_path)
    assert result.returncode == 0
    assert failing(result) == []
    assert "9 passed, 0 failed" in result.stdout
    assert (tmp_path / "out" / "differences.txt").read_text() == ""


def test_reversed_stripe_passes(views, tmp_path):
    edit(views / "acq_part.def", "( 62000 10000 ) ( * 80000 )", "( 62000 80000 ) ( * 10000 )")
    result = run_check(views, tmp_path)
    assert result.returncode == 0


def test_moved_pin_fails(views, tmp_path):
    edit(views / "acq_part.lef", "RECT  119.28 30.04 120 30.24", "RECT  119.28 30.52 120 30.72")
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["acq_part pins"]
    assert "pin seg_data[0]: hand-written snippets in tests/cases/drop_in/snippet has INPUT SIGNAL, port 0 on " \
           "Metal3: 119.28 30.04 120 30.24" in result.stdout
    assert "pin seg_data[0]: this build has INPUT SIGNAL, port 0 on Metal3: 119.28 30.52 120 30.72" in result.stdout


def test_changed_layer_fails(views, tmp_path):
    edit(views / "acq_top.lef", "LAYER Metal2 ;\n        RECT  200.1 249.28",
         "LAYER Metal4 ;\n        RECT  200.1 249.28")
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["acq_top pins"]
    assert "pin pt_in_data[0]: this build has INPUT SIGNAL, port 0 on Metal4" in result.stdout


def test_missing_pin_fails(views, tmp_path):
    lef = views / "acq_part.lef"
    text = lef.read_text()
    start, end = text.index("  PIN cand_data[0]"), text.index("  END cand_data[0]\n") + len("  END cand_data[0]\n")
    lef.write_text(text[:start] + text[end:])
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["acq_part pins"]
    assert len(re.findall(r"pin cand_data\[0\] is missing", result.stdout)) == 2


def test_added_pin_fails(views, tmp_path):
    edit(views / "acq_top.lef", "  PIN VSS\n", "  PIN spare_in\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n"
         "      LAYER Metal3 ;\n        RECT  0 10 0.72 10.2 ;\n    END\n  END spare_in\n  PIN VSS\n")
    result = run_check(views, tmp_path)
    assert failing(result) == ["acq_top pins"]
    assert "pin spare_in is new" in result.stdout


def test_changed_direction_fails(views, tmp_path):
    edit(views / "acq_part.lef", "PIN seg_data[0]\n    DIRECTION INPUT", "PIN seg_data[0]\n    DIRECTION OUTPUT")
    result = run_check(views, tmp_path)
    assert failing(result) == ["acq_part pins"]


def test_changed_outline_fails(views, tmp_path):
    edit(views / "acq_part.lef", "SIZE 120 BY 90 ;", "SIZE 120.48 BY 90 ;")
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["acq_part outline"]
    assert "outline: this build has macro acq_part, SIZE 120.48 by 90 um, CLASS BLOCK, ORIGIN 0 0" in result.stdout


def test_changed_die_fails(views, tmp_path):
    edit(views / "acq_top.def", "DIEAREA ( 0 0 ) ( 400000 250000 )", "DIEAREA ( 0 0 ) ( 400000 250480 )")
    result = run_check(views, tmp_path)
    assert failing(result) == ["acq_top outline"]


def test_moved_macro_fails(views, tmp_path):
    edit(views / "acq_top.def", "FIXED ( 250000 130000 ) E", "FIXED ( 250480 130000 ) E")
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["acq_top macros"]
    assert "macro u_snap0.u_mem: this build has RM_IHPSG13_1P_512x64_c2_bm_bist FIXED at (250.48, 130) um, E" \
           in result.stdout


def test_turned_macro_fails(views, tmp_path):
    edit(views / "acq_part.def", "FIXED ( 10080 5000 ) FS", "FIXED ( 10080 5000 ) N")
    result = run_check(views, tmp_path)
    assert failing(result) == ["acq_part macros"]


def test_moved_stripe_fails(views, tmp_path):
    edit(views / "acq_part.def", "( 37000 10000 ) ( * 80000 )", "( 37480 10000 ) ( * 80000 )")
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["acq_part grid"]
    assert "grid VSS TopMetal1: this build has 2 shapes" in result.stdout


def test_removed_via_fails(views, tmp_path):
    edit(views / "acq_top.def", "      NEW TopMetal1 0 + SHAPE STRIPE ( 107000 152000 ) via6_7_4000_4000 ;",
         "      ;")
    result = run_check(views, tmp_path)
    assert failing(result) == ["acq_top grid"]
    assert "grid VSS via via6_7_4000_4000 is missing" in result.stdout


def test_changed_pin_order_fails(views, tmp_path):
    edit(views / "pin_order.rst", '"Metal2", "Metal2", "200.200"', '"Metal2", "Metal2", "200.680"')
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["pin order"]


def test_pin_order_comments_are_not_compared(views, tmp_path):
    edit(views / "pin_order.rst", ".. Do not edit: run make pin-order.", ".. Do not edit.")
    result = run_check(views, tmp_path)
    assert result.returncode == 0


def test_missing_file_fails(views, tmp_path):
    result = run_check(views, tmp_path, **{"top-def": views / "absent.def", "pin-order": views / "absent.rst"})
    assert result.returncode == 1
    assert failing(result) == ["acq_top grid", "acq_top macros", "acq_top outline", "acq_top pins", "pin order"]
    assert "absent.def not found" in result.stdout
    assert len((tmp_path / "out" / "differences.txt").read_text().splitlines()) == 5


def test_missing_reference_fails(views, tmp_path):
    result = run_check(views, tmp_path, tables=tmp_path)
    assert result.returncode == 1
    assert len(failing(result)) == 8


def test_unread_statement_fails(views, tmp_path):
    edit(views / "acq_part.lef", "LAYER Metal4 ;\n        RECT  119.2 45.2 120 45.6 ;",
         "LAYER Metal4 ;\n        RECT  119.2 45.2 120 45.6 ;\n      VIA 119.6 45.4 Via4 ;")
    result = run_check(views, tmp_path)
    assert result.returncode == 1
    assert failing(result) == ["acq_part grid", "acq_part macros", "acq_part outline", "acq_part pins"]
    assert "port statement not read: VIA" in result.stdout


def test_empty_reference_fails(views, tmp_path):
    tables = tmp_path / "tables"
    tables.mkdir()
    shutil.copy(SNIPPET / "acq_top.csv", tables)
    write_table([row for row in read_table(SNIPPET / "acq_part.csv")[1] if row[0] != "macro"], "snippet", tables /
                "acq_part.csv")
    result = run_check(views, tmp_path, tables=tables)
    assert failing(result) == ["acq_part macros"]


def test_release_tables_hold_both_levels():
    part_source, part = read_table(CASES / "acq_part.csv")
    top_source, top = read_table(CASES / "acq_top.csv")
    assert part_source == "release 1.1 (67e46e5), acq_part"
    assert top_source == "release 1.1 (67e46e5), acq_top"
    assert len({row[1] for row in part if row[0] == "pin"}) == 126
    assert len({row[1] for row in top if row[0] == "pin"}) == 294
    assert sorted(row[1] for row in top if row[0] == "macro" and row[2] == "acq_part") == \
        ["u_part_ne", "u_part_nw", "u_part_se", "u_part_sw"]
    assert sum(1 for row in part if row[0] == "macro") == 3
    assert {row[1] for row in part + top if row[0] == "grid"} == {"VDD", "VSS"}


def test_release_top_table_agrees_with_the_pin_order():
    """Each pass-through pin's centre in the table is the x of doc/pin_order.rst."""
    _, top = read_table(CASES / "acq_top.csv")
    shapes = {row[1]: (row[5], row[6]) for row in top if row[0] == "pin"}
    rows = re.findall(r'^   "(\w+)", "``(\S+)``", "``(\S+)``", "(\w+)", "(\w+)", "([0-9.]+)"$',
                      (ROOT / "doc" / "pin_order.rst").read_text(), re.M)
    assert len(rows) == 97
    for _, into, out, into_layer, out_layer, x in rows:
        for name, layer in ((into, into_layer), (out, out_layer)):
            found_layer, rect = shapes[name]
            x0, _, x1, _ = (Decimal(value) for value in rect.split())
            assert found_layer == layer and (x0 + x1) / 2 == Decimal(x), name


def test_lef_with_two_macros_is_refused(tmp_path):
    text = (SNIPPET / "acq_part.lef").read_text()
    path = tmp_path / "two.lef"
    path.write_text(text.replace("END LIBRARY", text[text.index("MACRO"):text.index("END LIBRARY")]
                                 .replace("acq_part", "acq_spare") + "END LIBRARY"))
    with pytest.raises(Exception, match="more than one macro"):
        read_lef(path)
