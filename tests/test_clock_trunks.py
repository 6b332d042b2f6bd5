"""Report lines of the clock-trunk check on small wire tables."""

import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import own_clock_trunks  # noqa: E402
from own_common import Checks  # noqa: E402

SEGMENT_HEADER = "net\tclock\tdepth\trole\tloads\trule\tlayer\twidth_um\tlength_um\tnear_pin\tpin\tpin_distance_um"
RULES = """layer\tMetal3\t0.2\t0.21
layer\tMetal4\t0.2\t0.21
layer\tMetal5\t0.2\t0.21
rule\tclock_trunk\tMetal3\t0.2\t0.0
rule\tclock_trunk\tMetal4\t0.4\t0.42
rule\tclock_trunk\tMetal5\t0.4\t0.42
net\tclk_core\tclock_trunk
net\tclk_trunk_1\tclock_trunk
"""
SPACING_HEADER = "net\tlayer\txmin_um\tymin_um\txmax_um\tymax_um\tneighbour\tgap_um\trule_spacing_um\tnear_pin"

# Two trunk nets on Metal4 and Metal5 at double width, and one leaf net on Metal2
CLEAN = [
    "clk_core\tclk_core\t0\ttrunk\ttree=1\tclock_trunk\tMetal5\t0.400\t14.040\t0\tclk_core\t9.000",
    "clk_core\tclk_core\t0\ttrunk\ttree=1\tclock_trunk\tMetal4\t0.400\t20.500\t0\tclk_core\t12.000",
    "clk_trunk_1\tclk_core\t1\ttrunk\ttree=4\tclock_trunk\tMetal4\t0.400\t31.250\t0\tu_buf/A\t6.000",
    "clk_leaf_1\tclk_core\t2\tleaf\tsink=12\t-\tMetal2\t0.200\t48.000\t0\tu_flop/CLK\t3.000",
]


def report_lines(output):
    """The PASS and FAIL lines of a check's output."""
    return [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]


def assert_plain(lines):
    """No line prints an empty or filled Python list, dictionary or tuple."""
    for line in lines:
        assert not re.search(r"[\[\]{}]", line), f"container printed in: {line}"


def judge_rows(tmp_path, rows, rules=RULES):
    segments_path = tmp_path / "segments.tsv"
    segments_path.write_text("\n".join([SEGMENT_HEADER] + rows) + "\n")
    rules_path = tmp_path / "rules.tsv"
    rules_path.write_text(rules)
    segments = own_clock_trunks.read_wires(segments_path)
    layers, rules_read, net_rules = own_clock_trunks.read_rules(rules_path)
    checks = Checks("trunks")
    own_clock_trunks.judge(checks, "acq_part", segments, layers, rules_read, net_rules, tmp_path)
    return checks, segments


def test_clean_trunks_name_what_was_measured(tmp_path, capsys):
    checks, _ = judge_rows(tmp_path, CLEAN)
    output = capsys.readouterr().out
    lines = report_lines(output)
    print("\n".join(lines))
    assert checks.failed == 0 and checks.passed == 4
    assert_plain(lines)
    layers_line = next(line for line in lines if line.startswith("PASS acq_part trunk layers and width"))
    assert "0 of 3 trunk segments (65.8 um) lie off Metal4 and Metal5" in layers_line
    assert "0 pin access stubs" in layers_line and "0 joints at vias" in layers_line
    assert "PASS acq_part trunks routed: all 2 trunk nets have wires" in lines
    rule_line = next(line for line in lines if line.startswith("PASS acq_part trunk rule"))
    assert "all 2 trunk nets carry a rule" in rule_line
    assert "Metal4 0.40 um wide and 0.42 um apart" in rule_line
    assert "trunks: acq_part: 0 pin access stubs; 0 joints at vias" in output


def test_stubs_and_joints_counted_with_lengths(tmp_path, capsys):
    rows = CLEAN + [
        "clk_trunk_1\tclk_core\t1\ttrunk\ttree=4\tclock_trunk\tMetal3\t0.200\t1.250\t1\tu_buf/A\t0.300",
        "clk_trunk_1\tclk_core\t1\ttrunk\ttree=4\tclock_trunk\tMetal4\t0.200\t0.210\t0\tu_buf/A\t8.000",
    ]
    checks, _ = judge_rows(tmp_path, rows)
    lines = report_lines(capsys.readouterr().out)
    print("\n".join(lines))
    assert checks.failed == 0
    assert_plain(lines)
    layers_line = next(line for line in lines if "trunk layers and width" in line)
    assert "0 of 5 trunk segments (67.2 um)" in layers_line
    assert "1 pin access stubs, 1.2 um on 1 nets, longest 1.25 um" in layers_line
    assert "1 joints at vias, 0.21 um" in layers_line


def test_segment_off_the_rule_fails_with_its_length(tmp_path, capsys):
    rows = CLEAN + ["clk_trunk_1\tclk_core\t1\ttrunk\ttree=4\tclock_trunk\tMetal3\t0.200\t5.000\t0\tu_buf/A\t4.500"]
    checks, _ = judge_rows(tmp_path, rows)
    lines = report_lines(capsys.readouterr().out)
    print("\n".join(lines))
    assert checks.failed == 1
    assert_plain(lines)
    layers_line = next(line for line in lines if "trunk layers and width" in line)
    assert layers_line.startswith("FAIL")
    assert "1 of 4 trunk segments (70.8 um) lie off Metal4 and Metal5 at double width: 5.0 um" in layers_line
    assert "5.0 um of Metal3 at 0.20 um wide" in layers_line
    assert "clk_trunk_1 5.00 um of Metal3, 4.50 um from pin u_buf/A" in layers_line


def test_net_without_rule_fails_by_name(tmp_path, capsys):
    rules = RULES.replace("net\tclk_trunk_1\tclock_trunk\n", "")
    checks, _ = judge_rows(tmp_path, CLEAN, rules)
    lines = report_lines(capsys.readouterr().out)
    print("\n".join(lines))
    assert checks.failed == 1
    assert_plain(lines)
    rule_line = next(line for line in lines if "trunk rule" in line)
    assert rule_line.startswith("FAIL acq_part trunk rule: 1 of 2 trunk nets lack a rule")
    assert ": clk_trunk_1;" in rule_line


@pytest.mark.parametrize("rows, count, passed, expected", [
    ([], 12, True, "0 of 12 trunk segments stand nearer than the rule's spacing to another net or cell, besides 0 "
                   "within 2.0 um of their pins"),
    ([], 0, False, "0 trunk segments at the rule's width measured, so the spacing was not judged"),
    (["clk_trunk_1\tMetal4\t1.0\t2.0\t9.0\t2.4\tnet:data_7\t0.210\t0.420\t0"], 12, False,
     "1 of 12 trunk segments stand nearer than the rule's spacing to another net or cell, nearest clk_trunk_1 on "
     "Metal4, 0.210 um from net:data_7 against 0.420 um"),
])
def test_spacing_line(tmp_path, capsys, monkeypatch, rows, count, passed, expected):
    _, segments = judge_rows(tmp_path, CLEAN)
    capsys.readouterr()

    # Stand in for the layout reader with its table
    def write_table(command, log_path, environment):
        lines = [SPACING_HEADER] + rows + [f"# measured {count} trunk segments at the rule's width"]
        Path(environment["OWN_SPACING"]).write_text("\n".join(lines) + "\n")

    monkeypatch.setattr(own_clock_trunks, "run", write_table)
    checks = Checks("trunks")
    own_clock_trunks.judge_spacing(checks, "acq_part", {"lefs": [], "def": tmp_path / "none.def"}, segments, tmp_path)
    lines = report_lines(capsys.readouterr().out)
    print("\n".join(lines))
    assert_plain(lines)
    assert lines == [f"{'PASS' if passed else 'FAIL'} acq_part trunk spacing: {expected}"]
