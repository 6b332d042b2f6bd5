"""Reset tree check on a small tree and on damaged copies of it."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "own_reset_tree.py"

# A root buffer, two branch buffers and three leaves on each, with four flip-flops on each leaf
BRANCHES = 2
LEAVES = 3
FLOPS = 4


def tree_case():
    """Components and nets of the small tree, and its record as the flow writes it."""
    components = [("sync_mux", "sg13g2_mux2_1"), ("reset_tree_buf_1_0", "sg13g2_buf_8")]
    nets = {"rst_root": [("sync_mux", "X"), ("reset_tree_buf_1_0", "A")]}
    record = ["root rst_root sync_mux sg13g2_mux2_1 24", "net 0 rst_root 2 0.050",
              f"buffer 1 reset_tree_buf_1_0 sg13g2_buf_8 rst_root reset_tree_net_1_0 {BRANCHES} 0.200"]
    nets["reset_tree_net_1_0"] = [("reset_tree_buf_1_0", "X")]
    leaf = 0
    flop = 0
    for branch in range(BRANCHES):
        name = f"reset_tree_buf_2_{branch}"
        components.append((name, "sg13g2_buf_4"))
        nets["reset_tree_net_1_0"].append((name, "A"))
        nets[f"reset_tree_net_2_{branch}"] = [(name, "X")]
        record.append(f"buffer 2 {name} sg13g2_buf_4 reset_tree_net_1_0 reset_tree_net_2_{branch} {LEAVES} 0.200")
        for _ in range(LEAVES):
            leaf_name = f"reset_tree_buf_3_{leaf}"
            components.append((leaf_name, "sg13g2_buf_2"))
            nets[f"reset_tree_net_2_{branch}"].append((leaf_name, "A"))
            nets[f"reset_tree_net_3_{leaf}"] = [(leaf_name, "X")]
            record.append(f"buffer 3 {leaf_name} sg13g2_buf_2 reset_tree_net_2_{branch} reset_tree_net_3_{leaf} "
                          f"{FLOPS} 0.200")
            for _ in range(FLOPS):
                components.append((f"flop_{flop}", "sg13g2_sdfrbpq_1"))
                nets[f"reset_tree_net_3_{leaf}"].append((f"flop_{flop}", "RESET_B"))
                flop += 1
            leaf += 1
    return components, nets, record


def write_def(components, nets):
    lines = ["VERSION 5.8 ;", "DESIGN acq_part ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"- {name} {cell} + PLACED ( 0 0 ) N ;" for name, cell in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"- {net} " + " ".join(f"( {cell} {pin} )" for cell, pin in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def run_check(tmp_path, components, nets, record):
    def_path = tmp_path / "case.def"
    def_path.write_text(write_def(components, nets))
    record_path = tmp_path / "reset_tree.txt"
    record_path.write_text("\n".join(record) + "\n")
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--record", str(record_path), "--structure-only",
               "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def verdict(result, name):
    found = re.search(rf"^(PASS|FAIL) {re.escape(name)}: ", result.stdout, re.M)
    assert found, f"no line for {name}"
    return found.group(1)


def test_case_passes(tmp_path):
    result = run_check(tmp_path, *tree_case())
    assert result.returncode == 0
    assert "FIGURE reset_tree_buffers 9" in result.stdout
    assert "FIGURE reset_tree_levels 3" in result.stdout


def test_repair_buffer_fails(tmp_path):
    components, nets, record = tree_case()
    components.append(("rebuffer1", "sg13g2_buf_1"))
    nets["reset_tree_net_3_0"].remove(("flop_0", "RESET_B"))
    nets["reset_tree_net_3_0"].append(("rebuffer1", "A"))
    nets["net1"] = [("rebuffer1", "X"), ("flop_0", "RESET_B")]
    result = run_check(tmp_path, components, nets, record)
    assert result.returncode == 1
    assert verdict(result, "no other repeater") == "FAIL"
    assert verdict(result, "equal depth") == "FAIL"
    assert verdict(result, "names") == "FAIL"


def test_fanout_over_limit_fails(tmp_path):
    components, nets, record = tree_case()
    for index in range(5):
        components.append((f"extra_{index}", "sg13g2_sdfrbpq_1"))
        nets["reset_tree_net_3_0"].append((f"extra_{index}", "RESET_B"))
    result = run_check(tmp_path, components, nets, record)
    assert result.returncode == 1
    assert verdict(result, "fanout") == "FAIL"
    assert verdict(result, "sinks") == "FAIL"


def test_resized_buffer_fails(tmp_path):
    components, nets, record = tree_case()
    components[components.index(("reset_tree_buf_3_1", "sg13g2_buf_2"))] = ("reset_tree_buf_3_1", "sg13g2_buf_1")
    result = run_check(tmp_path, components, nets, record)
    assert result.returncode == 1
    assert verdict(result, "buffers as built") == "FAIL"


def test_sink_on_root_fails(tmp_path):
    components, nets, record = tree_case()
    nets["reset_tree_net_3_2"].remove(("flop_8", "RESET_B"))
    nets["rst_root"].append(("flop_8", "RESET_B"))
    result = run_check(tmp_path, components, nets, record)
    assert result.returncode == 1
    assert verdict(result, "equal depth") == "FAIL"
    assert verdict(result, "root loads") == "FAIL"
    assert verdict(result, "buffers as built") == "FAIL"


def test_missing_record_fails(tmp_path):
    components, nets, _ = tree_case()
    def_path = tmp_path / "case.def"
    def_path.write_text(write_def(components, nets))
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--record", str(tmp_path / "none.txt"),
               "--structure-only", "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    assert result.returncode == 1
    assert "FAIL inputs" in result.stdout
