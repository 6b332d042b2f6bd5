#!/usr/bin/env python3
"""Top-level bench from random start states."""

import argparse
import json
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_common import BUILD, CORNERS, KIT, PLATFORM_DIR, ROOT, Checks, Missing, main_guard, need, run, signoff_config

CONFIGS = {"acq_part": "designs/acq_part.json", "acq_top": "design.json"}
FINAL = "build/flow/{level}/orfs/results/ihp-sg13g2/{level}/base/6_final.v"
MEMORY_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
RUN_SECONDS = 900


def netlist_of(level, kind):
    """The level's netlist: synthesized, final, a path, or None for RTL."""
    if kind == "rtl":
        return None
    if kind == "synth":
        return need(ROOT / signoff_config(level)["files"]["synth"], f"{level} synthesized netlist")
    if kind == "final":
        return need(ROOT / FINAL.format(level=level), f"{level} final netlist")
    return need(Path(kind).resolve(), f"{level} netlist")


def models(out_dir):
    """Cell models from the kit's Liberty, the clock gate's model, and the kit's memory models."""
    out_dir.mkdir(parents=True, exist_ok=True)
    liberty = need(PLATFORM_DIR / "lib" / f"sg13g2_stdcell_{CORNERS['typ']['cells']}.lib", "standard-cell Liberty")
    cells = out_dir / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        out_dir / "cells.log")
    if "module sg13g2_slgcp_1" in cells.read_text():
        raise Missing("the Liberty models now hold the clock gate; drop tb/scan/sg13g2_slgcp_1.v")
    return [cells, need(ROOT / "tb" / "scan" / "sg13g2_slgcp_1.v", "clock gate model")]


def file_list(level, netlist, bench):
    """Models, the netlist, the RTL that the netlist does not replace, and the bench."""
    description = json.loads(need(ROOT / CONFIGS[level], "design description").read_text())
    files = []
    cores = set()

    # Both memories, since either configuration runs the top's bench
    for macro in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"):
        files.append(need(KIT / "sg13g2_sram" / "verilog" / f"{macro}.v", f"model of {macro}"))
        cores.add(MEMORY_CORES["1P" if "_1P_" in macro else "2P"])
    files += [need(KIT / "sg13g2_sram" / "verilog" / core, "memory core model") for core in sorted(cores)]

    # Leave out the RTL of the netlist's module
    replaced = f"rtl/{description['top']}.sv" if netlist else None
    sources = description["files"] + description["bench"]["files"]
    if netlist:
        files.append(netlist)
    for path in sources:
        if path == replaced or path == "tb/acq_tb.sv":
            continue
        files.append(need(ROOT / path, "source file"))
    files.append(need(bench, "bench"))
    return description, files


def build(files, cell_models, out_dir):
    """Compile the bench in Verilator with random initial values."""
    objects = out_dir / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
               "--top-module", "acq_tb", "-Mdir", objects, "-o", "bench", *cell_models, *files]
    run(command, out_dir / "build.log", timeout=3600)
    return need(objects / "bench", "bench executable")


def run_one(executable, out_dir, plusargs, start):
    """One bench run from one start; returns (passed, summary)."""
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out_dir / f"run.{name}.{start}.log"
    if start == "ones":
        init = ["+verilator+rand+reset+1"]
    else:
        init = ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
    command = [str(executable), *init, *plusargs.split(), "+period_ns=8.333"]
    (log.parent / f"{log.name}.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
    began = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=RUN_SECONDS, text=True, errors="replace")
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    log.write_text(output)
    lines = output.splitlines()
    bench_lines = [line for line in lines if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    passed = (code == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS" and not failures)
    if code is None:
        detail = f"ran past {RUN_SECONDS} s"
    elif passed:
        detail = "BENCH PASS"
    else:
        detail = failures[0] if failures else f"exit {code}, last line {bench_lines[-1] if bench_lines else 'none'}"
    return passed, f"{time.time() - began:.0f} s, {detail}", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CONFIGS), help="configuration whose bench runs")
    parser.add_argument("--netlist", default="synth",
                        help="synth (the sign-off configuration's files.synth), final (6_final.v), rtl, or a path")
    parser.add_argument("--starts", type=int, default=10, help="number of random starts")
    parser.add_argument("--first-seed", type=int, default=1, help="seed of the first random start")
    parser.add_argument("--no-ones", action="store_true", help="leave out the start from all ones")
    parser.add_argument("--only", action="append", default=[], help="run only plusargs containing this text")
    parser.add_argument("--bench", default=str(ROOT / "tb" / "acq_tb.sv"), help="bench file")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--out", help="output folder (default build/checks/random_starts/LEVEL_NETLIST)")
    arguments = parser.parse_args()
    tag = arguments.netlist if arguments.netlist in ("synth", "final", "rtl") else Path(arguments.netlist).stem
    out_dir = Path(arguments.out or BUILD / "random_starts" / f"{arguments.level}_{tag}")
    checks = Checks("random_starts")

    def body():
        netlist = netlist_of(arguments.level, arguments.netlist)
        description, files = file_list(arguments.level, netlist, Path(arguments.bench).resolve())
        checks.log(f"{arguments.level}: {netlist or 'RTL'} with bench {arguments.bench}")
        checks.log("writing cell models and building the bench")
        executable = build(files, models(out_dir / "models"), out_dir)

        # Every run from every start
        runs = [entry for entry in description["bench"]["plusargs"]
                if not arguments.only or any(text in entry for text in arguments.only)]
        starts = list(range(arguments.first_seed, arguments.first_seed + arguments.starts))
        if not arguments.no_ones:
            starts.append("ones")
        jobs = [(plusargs, start) for start in starts for plusargs in runs]
        checks.log(f"{len(runs)} runs from {len(starts)} starts, {len(jobs)} simulations, {arguments.jobs} at a time")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = pool.map(lambda job: (job, run_one(executable, out_dir, *job)), jobs)
            for (plusargs, start), (passed, detail, log) in results:
                label = "ones" if start == "ones" else f"seed {start}"
                checks.check(f"{plusargs} from {label}", passed, detail + ("" if passed else f", see {log}"))

    main_guard(checks, body)


if __name__ == "__main__":
    main()
