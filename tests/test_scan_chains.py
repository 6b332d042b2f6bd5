"""Chain membership check on a small top and on damaged copies of it."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "own_scan_chains.py"
CASE = ROOT / "tests" / "cases" / "scan_chains_top.def"
PARTITION = ROOT / "tests" / "cases" / "scan_chains_part.def"
LIMIT = 1200


def run_check(text, tmp_path, name="case", partition=None):
    """Write a top DEF and run the check on it, with the small partition that one of its chains passes through."""
    path = tmp_path / f"{name}.def"
    path.write_text(text)
    partition_path = PARTITION
    if partition is not None:
        partition_path = tmp_path / f"{name}_part.def"
        partition_path.write_text(partition)
    command = [sys.executable, str(CHECK), "--part-def", str(partition_path), "--top-def", str(path),
               "--out", str(tmp_path / name)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def line(result, name, level="acq_top"):
    """The PASS or FAIL line of one item."""
    found = re.search(rf"^(PASS|FAIL) {level} {re.escape(name)}: (.*)$", result.stdout, re.M)
    assert found, f"no line for {name}"
    return found.group(1), found.group(2)


def add_components(text, lines):
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = text.replace(f"COMPONENTS {count} ;\n", f"COMPONENTS {count + len(lines)} ;\n" + "".join(lines), 1)
    return text


def add_nets(text, lines):
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    return text.replace(f"NETS {count} ;\n", f"NETS {count + len(lines)} ;\n" + "".join(lines), 1)


def edit(text, old, new):
    assert text.count(old) == 1, f"{old!r} is not in the case exactly once"
    return text.replace(old, new)


@pytest.fixture(scope="module")
def case():
    return CASE.read_text()


def test_case_passes(case, tmp_path):
    result = run_check(case, tmp_path)
    assert result.returncode == 0
    assert line(result, "chain 0 traced") == ("PASS", "scan_in[0] to scan_out[0]: 4 flip-flops, 1 of the listed "
                                              "latches, 0 inversions")
    assert line(result, "chain 1 traced") == ("PASS", "scan_in[1] to scan_out[1]: 2 flip-flops, 0 of the listed "
                                              "latches, 2 inversions")
    assert line(result, "chain 2 length") == ("PASS", "2 flip-flops, limit 1200")
    assert line(result, "partition chains")[0] == "PASS"
    status, detail = line(result, "sequential cells on a chain")
    assert status == "PASS" and "6 flip-flops (0 without a scan input)" in detail and "0 on none" in detail
    assert line(result, "scan enables")[0] == "PASS"
    assert line(result, "chain 0 end") == ("PASS", "ends on core_stage_1 (sg13g2_sdfrbpq_2), RESET_B on core_reset "
                                           "(logic)")
    assert line(result, "chain 1 end")[0] == "PASS"
    assert line(result, "chain 2 end") == ("PASS", "ends in u_part_nw chain 0 on part_stage_1, passed in acq_part; "
                                           "its rst_core_n pin is driven by logic")
    assert line(result, "chain 0 end", "acq_part") == ("PASS", "ends on part_stage_1 (sg13g2_sdfrbpq_1), RESET_B on "
                                                       "core_reset (logic)")
    assert "17 passed, 0 failed" in result.stdout


def test_plain_flop_on_no_chain(case, tmp_path):
    # A stop register added as a plain flip-flop, clocked and reset like the others but on no chain
    text = add_components(case, ["    - stop_flag sg13g2_dfrbpq_1 + PLACED ( 44160 18900 ) N ;\n"])
    text = edit(text, "( core_stage_3 CLK )", "( core_stage_3 CLK ) ( stop_flag CLK )")
    text = edit(text, "( core_stage_3 RESET_B )", "( core_stage_3 RESET_B ) ( stop_flag RESET_B )")
    text = add_nets(text, ["    - stop_d ( PIN data_in ) ( stop_flag D ) + USE SIGNAL ;\n",
                           "    - stop_q ( stop_flag Q ) + USE SIGNAL ;\n"])
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    status, detail = line(result, "sequential cells on a chain")
    assert status == "FAIL"
    assert "7 flip-flops (1 without a scan input)" in detail and "1 on none ['stop_flag']" in detail
    assert "on no chain: stop_flag (sg13g2_dfrbpq_1)" in result.stdout
    assert line(result, "chain 1 traced")[0] == "PASS"


def test_scan_flop_swapped_for_a_plain_one(case, tmp_path):
    # core_stage_2 becomes a plain flip-flop and the chain passes it by
    text = edit(case, "core_stage_2 sg13g2_sdfrbpq_1", "core_stage_2 sg13g2_dfrbpq_1")
    text = edit(text, "( chain_inverter_1 Y ) ( core_stage_2 SCD )", "( chain_inverter_1 Y ) ( core_stage_3 SCD )")
    text = edit(text, "( core_stage_3 D ) ( core_stage_3 SCD )", "( core_stage_3 D )")
    text = edit(text, " ( core_stage_2 SCE )", "")
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    assert line(result, "chain 1 traced") == ("PASS", "scan_in[1] to scan_out[1]: 1 flip-flops, 0 of the listed "
                                              "latches, 2 inversions")
    status, detail = line(result, "sequential cells on a chain")
    assert status == "FAIL" and "1 on none ['core_stage_2']" in detail


def longer_chain(case, extra):
    """Chain 1 with extra scan flip-flops between core_stage_2 and core_stage_3."""
    names = [f"extra_stage_{index}" for index in range(extra)]
    text = add_components(case, [f"    - {name} sg13g2_sdfrbpq_1 + PLACED ( 5280 22680 ) FS ;\n" for name in names])
    text = edit(text, "( core_stage_3 D ) ( core_stage_3 SCD )", f"( core_stage_3 D ) ( {names[0]} SCD )")
    text = edit(text, "( core_stage_3 CLK )", "( core_stage_3 CLK ) " + " ".join(f"( {name} CLK )" for name in names))
    text = edit(text, "( core_stage_3 RESET_B )",
                "( core_stage_3 RESET_B ) " + " ".join(f"( {name} RESET_B )" for name in names))
    text = edit(text, "( core_stage_3 SCE )", "( core_stage_3 SCE ) " + " ".join(f"( {name} SCE )" for name in names))
    links = [f"    - extra_q_{index} ( {name} Q ) ( {after} SCD ) ( {name} D ) + USE SIGNAL ;\n"
             for index, (name, after) in enumerate(zip(names, names[1:] + ["core_stage_3"]))]
    return add_nets(text, links)


def test_chain_at_the_limit(case, tmp_path):
    result = run_check(longer_chain(case, LIMIT - 2), tmp_path)
    assert line(result, "chain 1 length") == ("PASS", f"{LIMIT} flip-flops, limit {LIMIT}")
    assert result.returncode == 0


def test_chain_over_the_limit(case, tmp_path):
    result = run_check(longer_chain(case, LIMIT - 1), tmp_path)
    assert result.returncode == 1
    assert line(result, "chain 1 length") == ("FAIL", f"{LIMIT + 1} flip-flops, limit {LIMIT}")
    assert line(result, "chain 1 traced")[0] == "PASS"
    assert line(result, "sequential cells on a chain")[0] == "PASS"


def test_broken_chain(case, tmp_path):
    text = edit(case, "( chain_inverter_1 Y ) ( core_stage_2 SCD )", "( chain_inverter_1 Y )")
    text = add_nets(text, ["    - chain_1_open ( core_stage_2 SCD ) + USE SIGNAL ;\n"])
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    status, detail = line(result, "chain 1 traced")
    assert status == "FAIL" and detail.startswith("scan_in[1] to broken after the port")
    assert "2 on none ['core_stage_2', 'core_stage_3']" in line(result, "sequential cells on a chain")[1]


def test_scan_enable_tied_off(case, tmp_path):
    text = edit(case, " ( core_stage_3 SCE )", "")
    text = add_components(text, ["    - enable_tie sg13g2_tielo + PLACED ( 44160 18900 ) N ;\n"])
    text = add_nets(text, ["    - enable_low ( enable_tie L_LO ) ( core_stage_3 SCE ) + USE SIGNAL ;\n"])
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    status, detail = line(result, "scan enables")
    assert status == "FAIL" and "1 do not ['core_stage_3']" in detail


def test_partition_chain_passed_by(case, tmp_path):
    # scan_in[2] goes straight to its output buffer and the partition's chain is left open
    text = edit(case, "( PIN scan_in[2] ) ( u_part_nw scan_in[0] )", "( PIN scan_in[2] ) ( scan_out_buffer_2 A )")
    text = edit(text, "( u_part_nw scan_out[0] ) ( scan_out_buffer_2 A )", "( u_part_nw scan_out[0] )")
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    assert line(result, "chain 2 length") == ("FAIL", "0 flip-flops, limit 1200")
    status, detail = line(result, "partition chains")
    assert status == "FAIL" and "0 of 1 partition chains on a chain" in detail


def test_partition_scan_enable_tied_off(case, tmp_path):
    text = edit(case, " ( u_part_nw scan_en )", "")
    text = add_components(text, ["    - enable_tie sg13g2_tielo + PLACED ( 44160 18900 ) N ;\n"])
    text = add_nets(text, ["    - enable_low ( enable_tie L_LO ) ( u_part_nw scan_en ) + USE SIGNAL ;\n"])
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    status, detail = line(result, "scan enables")
    assert status == "FAIL" and detail.endswith("0 of 1 partitions take it on their scan_en pin ['u_part_nw']")


def test_missing_def_fails(tmp_path):
    command = [sys.executable, str(CHECK), "--levels", "acq_top", "--top-def", str(tmp_path / "none.def"),
               "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    assert result.returncode == 1
    assert "FAIL inputs: acq_top DEF not found" in result.stdout


def test_chain_ends_on_a_tied_reset(case, tmp_path):
    # core_stage_3, the last flip-flop of chain 1, has its reset tied high, so scan_out[1] is unknown after reset
    text = edit(case, " ( core_stage_3 RESET_B ) + USE SIGNAL", " + USE SIGNAL")
    text = edit(text, "( core_stage_2 RESET_B ) + USE SIGNAL",
                "( core_stage_2 RESET_B ) ( core_stage_3 RESET_B ) + USE SIGNAL")
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    assert line(result, "chain 1 end") == ("FAIL", "ends on core_stage_3 (sg13g2_sdfrbpq_1), RESET_B on reset_high "
                                           "(constant)")
    assert line(result, "chain 0 end")[0] == "PASS"
    assert line(result, "chain 1 traced")[0] == "PASS"
    assert line(result, "sequential cells on a chain")[0] == "PASS"
    assert "16 passed, 1 failed" in result.stdout


def test_reset_tied_through_a_buffer(case, tmp_path):
    # The reset buffer takes the tie cell's output, so that both top chains end on a constant reset
    text = edit(case, "( PIN rst_core_n ) ( reset_buffer_0 A )", "( PIN rst_core_n )")
    text = edit(text, "( core_stage_2 RESET_B ) + USE SIGNAL",
                "( core_stage_2 RESET_B ) ( reset_buffer_0 A ) + USE SIGNAL")
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    assert line(result, "chain 0 end") == ("FAIL", "ends on core_stage_1 (sg13g2_sdfrbpq_2), RESET_B on core_reset "
                                           "(constant)")
    assert line(result, "chain 1 end")[0] == "FAIL"
    assert line(result, "chain 2 end")[0] == "PASS"


def test_reset_pin_open(case, tmp_path):
    text = edit(case, " ( core_stage_1 RESET_B )", "")
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    assert line(result, "chain 0 end") == ("FAIL", "ends on core_stage_1 (sg13g2_sdfrbpq_2), RESET_B on no net (open)")


def test_partition_chain_ends_on_a_tied_reset(case, tmp_path):
    # The partition's last flip-flop goes back to the tie cell, and the top's chain through it fails with it
    partition = edit(PARTITION.read_text(), " ( part_stage_1 RESET_B ) + USE SIGNAL", " + USE SIGNAL")
    partition = edit(partition, "( part_stage_0 RESET_B ) + USE SIGNAL",
                     "( part_stage_0 RESET_B ) ( part_stage_1 RESET_B ) + USE SIGNAL")
    result = run_check(case, tmp_path, partition=partition)
    assert result.returncode == 1
    assert line(result, "chain 0 end", "acq_part") == ("FAIL", "ends on part_stage_1 (sg13g2_sdfrbpq_1), RESET_B on "
                                                       "reset_high (constant)")
    assert line(result, "chain 2 end") == ("FAIL", "ends in u_part_nw chain 0 on part_stage_1, failed in acq_part; "
                                           "its rst_core_n pin is driven by logic")
    assert line(result, "chain 0 end")[0] == "PASS"


def test_partition_reset_pin_tied(case, tmp_path):
    text = edit(case, " ( u_part_nw rst_core_n )", "")
    text = edit(text, "( core_stage_2 RESET_B ) + USE SIGNAL",
                "( core_stage_2 RESET_B ) ( u_part_nw rst_core_n ) + USE SIGNAL")
    result = run_check(text, tmp_path)
    assert result.returncode == 1
    assert line(result, "chain 2 end") == ("FAIL", "ends in u_part_nw chain 0 on part_stage_1, passed in acq_part; "
                                           "its rst_core_n pin is driven by constant")
