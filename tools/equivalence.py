#!/usr/bin/env python3
"""Equivalence of a placed level with its RTL."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
from sources import DESCRIPTIONS  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SLOW_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SCAN_OUTPUTS = ["scan_out"]
HOLD = {"scan_en": 0, "test_mode": 0}
NAME_FINDINGS = {"wire", "module", "file", "memory", "box"}


def log(message):
    print(f"equivalence: {message}", flush=True)


def run(command, log_path, cwd=None, environment=None, timeout=None):
    with open(log_path, "w") as log_file:
        try:
            result = subprocess.run(command, cwd=cwd, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"equivalence: {command[0]} ran past {timeout} s, see {log_path}")
    return result.returncode


def macro_liberty(name):
    kit_view = KIT / "sg13g2_sram" / "lib" / f"{name}_slow_1p08V_125C.lib"
    if kit_view.exists():
        return kit_view
    block_view = ROOT / "build" / "flow" / name / "abstract" / f"{name}_slow.lib"
    if block_view.exists():
        return block_view
    sys.exit(f"equivalence: no slow Liberty for the macro {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(DESCRIPTIONS))
    parser.add_argument("database", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock budget of the proof in seconds")
    options = parser.parse_args()
    started = time.time()

    # Work in the real folder, with the inputs one folder below
    # The checker refuses a path through a symbolic link and inputs in its working folder.
    out = options.out.resolve()
    inputs = out / "inputs"
    shutil.rmtree(out, ignore_errors=True)
    inputs.mkdir(parents=True)
    database = options.database.resolve()
    if not database.is_file():
        sys.exit(f"equivalence: no database {database}")
    description = json.loads((ROOT / DESCRIPTIONS[options.level]).read_text())
    files = [str(ROOT / path) for path in description["files"]]
    liberty = [SLOW_LIBERTY] + [macro_liberty(name) for name in description["macros"]]
    clocks = [clock["port"] for clock in description["clocks"]]
    log(f"{options.level}: {database.name} against {len(files)} RTL files in {out}")

    # Write the placed netlist without the scan outputs
    netlist = inputs / "netlist.v"
    environment = dict(os.environ)
    environment.update({
        "EQUIV_DATABASE": str(database),
        "EQUIV_NETLIST": str(netlist),
        "EQUIV_REMOVE_PORTS": " ".join(SCAN_OUTPUTS),
    })
    code = run(["laypnr", "-exit", "-no_init", str(ROOT / "tools" / "equivalence_netlist.tcl")], out / "netlist.log",
               environment=environment, timeout=600)
    if code != 0 or not netlist.exists():
        print((out / "netlist.log").read_text()[-3000:])
        sys.exit(f"equivalence: writing the netlist failed, see {out / 'netlist.log'}")
    log(f"wrote {netlist.name}, {netlist.stat().st_size // 1024} kB")

    # Write the reference from the RTL without the scan outputs
    reference = inputs / "reference.v"
    findings = inputs / "findings.txt"
    command = ["gatesyn", "ref", "--top", options.level, "-o", str(reference), "--findings", str(findings)]
    for library in liberty:
        command += ["--lib", str(library)]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    code = run(command + files, out / "reference.log", cwd=ROOT, timeout=600)
    if code != 0 or not reference.exists():
        print((out / "reference.log").read_text()[-3000:])
        sys.exit(f"equivalence: writing the reference failed, see {out / 'reference.log'}")
    boxes = Path(f"{reference}.boxes")
    notable = [line for line in findings.read_text().splitlines() if line.split()[:1] and line.split()[0] not in NAME_FINDINGS]
    for line in notable:
        log(f"reference finding: {line}")
    log(f"wrote {reference.name}")

    # Write the job
    # With more than one clock the pulse rule has to go, and crossings are then unchecked.
    job = [
        "input_paths:",
        f"  - ['{reference.relative_to(out)}', '{boxes.relative_to(out)}']",
        f"  - ['{netlist.relative_to(out)}', '{boxes.relative_to(out)}']",
        f"verilog_design1_top: '{options.level}'",
        f"verilog_design2_top: '{options.level}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in liberty) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in HOLD.items()) + "}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: report.json",
        "log_file: proof.log",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove
    # Only exit 0 is a proof; 1 is a difference and 2 no answer, which can hide a real fault.
    log(f"proving with {options.threads} threads and a budget of {options.budget} s")
    code = run(["eqcheck", "--config", "job.yaml"], out / "eqcheck.out", cwd=out, timeout=options.budget + 300)
    output = (out / "eqcheck.out").read_text().splitlines()
    verdicts = [line.split("] ", 3)[-1] for line in output if "Verdict:" in line or "diagnosis:" in line
                or "Found difference" in line]
    for line in verdicts or output[-10:]:
        log(line)
    elapsed = time.time() - started
    if code != 0:
        sys.exit(f"equivalence: {options.level} FAIL, exit {code} after {elapsed:.0f} s, see {out / 'proof.log'}")
    log(f"{options.level} PASS in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
