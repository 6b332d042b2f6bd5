"""Cone comparison of one register on small netlists."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "own_eco_equiv.py"
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import own_eco_equiv  # noqa: E402


def run_check(tmp_path, final="final.v", synth="synth_equal.v", rtl="fifo_pointer.sv", extra=(), environment=None):
    """Run the check on the FIFO case, with the committed eco_equiv_* files or edited copies in tmp_path."""
    def path(name):
        return name if Path(name).is_absolute() else CASES / f"eco_equiv_{name}"

    command = [sys.executable, str(CHECK), "--final", str(path(final)), "--synth", str(path(synth)),
               "--register", "u_fifo.out", "--assume", "u_fifo.read_pointer=!3", "--rtl", str(path(rtl)),
               "--rtl-top", "fifo_pointer", "--out", str(tmp_path / "out"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT,
                            env={**os.environ, **(environment or {})})
    print(result.stdout, result.stderr)
    return result


def line(result, name):
    """The PASS or FAIL line of one check."""
    found = re.search(rf"^(PASS|FAIL) {re.escape(name)}: (.*)$", result.stdout, re.M)
    assert found, f"no line for {name}"
    return found.group(1), found.group(2)


def edited(tmp_path, name, old, new):
    """A copy of a case file with one text replaced, which must occur exactly once."""
    text = (CASES / f"eco_equiv_{name}").read_text()
    assert text.count(old) == 1, f"{old!r} is not in {name} exactly once"
    path = tmp_path / f"eco_equiv_{name}"
    path.write_text(text.replace(old, new))
    return path


def test_equal_where_pointer_is_reachable(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0
    assert line(result, "u_fifo.out equal") == ("PASS", "equal where u_fifo.read_pointer != 3")
    status, detail = line(result, "u_fifo.out differs without the assumption")
    assert status == "PASS"
    assert detail.startswith("for example at u_fifo.read_pointer = 3, at 1: u_fifo.g_entry[2].stored: final 1, "
                             "resynthesised 0")
    assert re.search(r"\b[1-9]\d* of 1048576 random assignments differ, 0 of them where", detail)
    for name, status in (("bound", "PASS"), ("excluded", "PASS"), ("bad_bound", "FAIL"), ("bad_copy", "FAIL")):
        verdict, detail = line(result, f"rtl fifo_pointer read_pointer {name}")
        assert verdict == "PASS" and f": {status}" in detail and detail.endswith(f"expected {status}")
    assert "6 passed, 0 failed" in result.stdout
    assert (tmp_path / "out" / "cone_final.v").exists() and (tmp_path / "out" / "counterexample.txt").exists()


def test_differs_where_pointer_is_reachable(tmp_path):
    # Entries 0 and 1 swapped: pointers 0 and 1 read the wrong entry
    result = run_check(tmp_path, synth="synth_differs.v")
    assert result.returncode == 1
    status, detail = line(result, "u_fifo.out equal")
    assert status == "FAIL"
    pointer = int(re.search(r"u_fifo.read_pointer = (\d+)", detail).group(1))
    assert pointer in (0, 1)
    assert "5 passed, 1 failed" in result.stdout


def test_equal_without_assumption(tmp_path):
    # The same netlist twice: the comparison is never seen to fail, which the check reports
    result = run_check(tmp_path, synth="final.v")
    assert result.returncode == 1
    assert line(result, "u_fifo.out equal")[0] == "PASS"
    status, detail = line(result, "u_fifo.out differs without the assumption")
    assert status == "FAIL" and "equal without it too" in detail


def test_unmatched_leaf(tmp_path):
    synth = edited(tmp_path, "synth_equal.v", r"\u_fifo.g_entry[2].stored$_DFF_P_", r"\u_fifo.spare_entry$_DFF_P_")
    result = run_check(tmp_path, synth=synth)
    assert result.returncode == 1
    status, detail = line(result, "inputs")
    assert status == "FAIL" and "leaf u_fifo.g_entry[2].stored" in detail and "names no register or port" in detail


def test_undriven_net(tmp_path):
    final = edited(tmp_path, "final.v", ".A(selected), .X(selected_late)", ".A(floating), .X(selected_late)")
    result = run_check(tmp_path, final=final)
    assert result.returncode == 1
    status, detail = line(result, "inputs")
    assert status == "FAIL" and "net floating in the cone is driven by nothing" in detail


def test_missing_register(tmp_path):
    result = run_check(tmp_path, extra=["--register", "u_fifo.missing"])
    assert result.returncode == 1
    assert line(result, "inputs")[1].endswith("no register u_fifo.missing")


def test_missing_tool(tmp_path):
    result = run_check(tmp_path, environment={"PATH": str(tmp_path)})
    assert result.returncode == 1
    status, detail = line(result, "inputs")
    assert status == "FAIL" and "tool not found: yosys" in detail


def test_pointer_reaches_excluded_value(tmp_path):
    # A wrap at 3 instead of LAST_ENTRY lets the pointer reach the assumed-away value
    rtl = edited(tmp_path, "fifo_pointer.sv", "(read_pointer == LAST_ENTRY)", "(read_pointer == 2'd3)")
    result = run_check(tmp_path, rtl=rtl)
    assert result.returncode == 1
    assert line(result, "u_fifo.out equal")[0] == "PASS"
    for name in ("bound", "excluded"):
        status, detail = line(result, f"rtl fifo_pointer read_pointer {name}")
        assert status == "FAIL" and ": FAIL at property.sv" in detail


def test_liberty_functions():
    # Precedence and postfix inversion as the Liberty format sets them
    cases = {"(SCE*SCD)+(SCE'*D)": lambda v: v["SCD"] if v["SCE"] else v["D"],
             "!(A^B)": lambda v: 1 - (v["A"] ^ v["B"]),
             "A B+C": lambda v: (v["A"] & v["B"]) | v["C"],
             "!A_N*B^C": lambda v: (1 - v["A_N"]) & (v["B"] ^ v["C"]),
             "(A0*(!S0*!S1))+(A1*(S0*!S1))": lambda v: v["A0"] if not (v["S0"] or v["S1"]) else
             v["A1"] if v["S0"] and not v["S1"] else 0}
    for text, expected in cases.items():
        tree = own_eco_equiv.parse_function(text)
        names = sorted(own_eco_equiv.variables(tree))
        for code in range(1 << len(names)):
            values = {name: (code >> index) & 1 for index, name in enumerate(names)}
            assert own_eco_equiv.evaluate(tree, values) == expected(values), (text, values)


def test_kit_cells():
    cells = own_eco_equiv.read_cells(own_eco_equiv.LIBERTY)
    scan = cells["sg13g2_sdfrbpq_1"]
    assert scan["sequential"] and scan["state"] == ("IQ", "IQN") and scan["scan_enable"] == {"SCE"}
    assert cells["sg13g2_slgcp_1"]["sequential"] and cells["sg13g2_slgcp_1"]["outputs"]["GCLK"][0] == "state"
    assert cells["sg13g2_ebufn_2"]["outputs"]["Z"][0] == "tristate"
    assert not cells["sg13g2_dlygate4sd3_1"]["sequential"]
    assert cells["sg13g2_dfrbp_1"]["outputs"]["Q_N"] == ("function", ("var", "IQN"))


def run_unassumed(tmp_path, final, synth):
    """Run the check with --no-assumption on a pair of the committed netlists."""
    command = [sys.executable, str(CHECK), "--final", str(CASES / f"eco_equiv_{final}"),
               "--synth", str(CASES / f"eco_equiv_{synth}"), "--register", "u_fifo.out", "--no-assumption",
               "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def test_no_assumption_passes_on_the_same_cone(tmp_path):
    result = run_unassumed(tmp_path, "final.v", "final.v")
    assert result.returncode == 0
    assert line(result, "u_fifo.out equal") == ("PASS", "equal on every assignment")
    assert "1 passed, 0 failed" in result.stdout


def test_no_assumption_fails_where_only_an_assumption_makes_them_equal(tmp_path):
    result = run_unassumed(tmp_path, "final.v", "synth_equal.v")
    assert result.returncode == 1
    status, detail = line(result, "u_fifo.out equal")
    assert status == "FAIL" and detail.startswith("differ somewhere: ")
