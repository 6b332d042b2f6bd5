#!/usr/bin/env python3
"""Targeted mutants of the search stop logic."""

import argparse
import json
import os
import re
import shutil
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_common import KIT, ROOT, Checks, Missing, main_guard, need, run, run_status

# Mutants of the stop's lines: name, file and line, text, replacement, change
MUTANTS = [
    ("config_stop_bit", "rtl/top_config.sv", 49, "write_value[1]", "write_value[0]",
     "STOP decoded from bit 0, the request bit"),
    ("config_stop_address", "rtl/top_config.sv", 49, "(write_addr == ADDR_COMMAND) & write_value[1]",
     "write_value[1]", "bit 1 of a write to any register stops"),
    ("config_stop_strobe", "rtl/top_config.sv", 49, "write_valid & (write_addr", "(write_addr",
     "write strobe dropped, so the held address and value keep stopping"),
    ("config_stop_zero", "rtl/top_config.sv", 49, "write_valid & (write_addr == ADDR_COMMAND) & write_value[1]",
     "1'b0", "search_stop stuck at 0"),
    ("control_stop_reset", "rtl/search_control.sv", 65, "stop <= 1'b0;", "stop <= 1'b1;",
     "stop register resets to 1"),
    ("control_cut_sequencer", "rtl/search_control.sv", 121, "pass_cut & !sequencer_running &", "pass_cut &",
     "a cut search ends without waiting for the sequencer to stop"),
    ("control_cut_count", "rtl/search_control.sv", 121, "(records == {1'b0, pass_index})",
     "(records == {1'b0, pass_index} - 12'd1)", "a cut search ends one record early"),
    ("control_cut_or", "rtl/search_control.sv", 121, "pass_cut & !sequencer_running", "pass_cut | !sequencer_running",
     "& turned | in the end-of-search compare of a cut search"),
    ("control_settled", "rtl/search_control.sv", 122, "records_done & settled", "records_done",
     "end of search no longer waits for the merge, despreader and interpolator"),
    ("control_done_stop", "rtl/search_control.sv", 133, "finished | stop_end", "finished",
     "no done word for a stopped waiting search"),
    ("control_waiting_kept", "rtl/search_control.sv", 144, "(stop_end)", "(1'b0)",
     "a stopped waiting search stays waiting"),
    ("control_pending_reset", "rtl/search_control.sv", 154, "stop_pending <= 1'b0;", "stop_pending <= 1'b1;",
     "stop_pending resets to 1"),
    ("control_pending_kept", "rtl/search_control.sv", 155, "(accept)", "(1'b0)",
     "stop_pending never cleared, so it carries into the next search"),
    ("control_pending_start", "rtl/search_control.sv", 157, "(running | search_start)", "running",
     "a stop in the cycle of search_start is lost"),
    ("control_waiting_start", "rtl/search_control.sv", 163, "search_waiting & !search_start &", "search_waiting &",
     "a stop in the cycle of search_start also ends the search as a waiting one"),
    ("control_held_lost", "rtl/search_control.sv", 163, "(stop | stop_held)", "stop",
     "a stop that finds the report FIFO full is forgotten"),
    ("control_end_full", "rtl/search_control.sv", 164, "waiting_stop & report_has_free", "waiting_stop",
     "a stopped waiting search writes its done word into a full FIFO"),
    ("control_held_inverted", "rtl/search_control.sv", 170, "!report_has_free", "report_has_free",
     "stop_held loads on a free entry instead of a full FIFO"),
    ("control_ended_kept", "rtl/search_control.sv", 178, "(accept)", "(1'b0)",
     "stop_ended never cleared, so later done words are 0xE"),
    ("control_ended_never", "rtl/search_control.sv", 180, "(stop_end)", "(1'b0)",
     "stop_ended never set, so a stopped waiting search gives 0xF"),
    ("control_stopped_cut", "rtl/search_control.sv", 185, "stop_ended | pass_cut", "stop_ended",
     "a cut search gives 0xF"),
    ("sequencer_last_count", "rtl/search_pass_sequencer.sv", 52, "passes - 12'd1", "passes - 12'd2",
     "natural last pass one early"),
    ("sequencer_last_cut", "rtl/search_pass_sequencer.sv", 53, "natural_last | pass_cut", "natural_last",
     "the sequencer runs on past a cut pass"),
    ("sequencer_cut_cycle", "rtl/search_pass_sequencer.sv", 54, "(pass_cycle == START_CYCLE)",
     "(pass_cycle == START_CYCLE + 10'd1)", "pass_cut decided one cycle after pass_last"),
    ("sequencer_cut_cleared", "rtl/search_pass_sequencer.sv", 59, "(start)", "(1'b0)",
     "pass_cut never cleared, so the next search runs one pass"),
    ("sequencer_cut_last", "rtl/search_pass_sequencer.sv", 61, "stop_pending & !natural_last", "stop_pending",
     "a stop before the last pulse marks the search as cut"),
    ("sequencer_cut_any_cycle", "rtl/search_pass_sequencer.sv", 61, "start_cycle & stop_pending",
     "running & stop_pending", "pass_cut set in any cycle, after the pulse too"),
    ("sequencer_flag_stop", "rtl/search_pass_sequencer.sv", 113, "(last_pass | stop_pending)", "(last_pass)",
     "the cut pass's pulse carries no pass_last"),
    ("report_type_inverted", "rtl/top_report.sv", 76, "search_stopped ?", "!search_stopped ?",
     "done word type select inverted"),
    ("wiring_sequencer_stop", "rtl/acq_search.sv", 135, "(stop_pending)", "(1'b0)",
     "the sequencer's stop_pending input tied to 0"),
]

# Mutants that no port behaviour can show, with the reason
EQUIVALENT = {
    "control_stop_reset": "stop reloads from search_stop at every edge, and in the first cycle after a reset no "
                          "search waits or runs, so the value is read by nothing",
    "control_pending_reset": "stop_pending is read only by the sequencer while it runs, and every search clears it "
                             "at acceptance, before its first pass starts",
}

# Memory models of the kit, each with the behavioural core that it instantiates
MEMORY_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
CLOCK_GATE_MODEL = "tb/scan/sg13g2_slgcp_1.v"
BUILD_SECONDS = 1200
RUN_SECONDS = 600


def mutate(folder, mutant):
    """Apply one substitution, which must match exactly once on its line."""
    name, file_name, line_number, old, new, _ = mutant
    path = need(folder / file_name, f"{name}'s file")
    lines = path.read_text().split("\n")
    line = lines[line_number - 1] if line_number <= len(lines) else ""
    if line.count(old) != 1:
        raise Missing(f"{name}: '{old}' is found {line.count(old)} times on {file_name}:{line_number}: {line.strip()}")
    lines[line_number - 1] = line.replace(old, new)
    path.write_text("\n".join(lines))
    return lines[line_number - 1].strip()


def bench_setup(source):
    """Files and plusargs of the top bench's stop run and the files of the search unit bench."""
    description = json.loads(need(source / "design.json", "design description").read_text())
    prefix = os.path.relpath(source, ROOT) + "/"
    models = []
    cores = set()
    for macro in description["macros"]:
        # A hardened block is simulated as its RTL
        if any(Path(path).stem == macro for path in description["files"]):
            continue
        models.append(need(KIT / "sg13g2_sram" / "verilog" / f"{macro}.v", f"model of {macro}"))
        cores.add(MEMORY_CORES["1P" if "_1P_" in macro else "2P"])
    models += [need(KIT / "sg13g2_sram" / "verilog" / core, "memory core model") for core in sorted(cores)]
    files = [CLOCK_GATE_MODEL] + [path.removeprefix(prefix)
                                  for path in description["files"] + description["bench"]["files"]]
    runs = [entry for entry in description["bench"]["plusargs"] if entry.split()[0] == "+test=stop"]
    if len(runs) != 1:
        raise Missing(f"{source / 'design.json'} lists {len(runs)} +test=stop runs")
    plusargs = [word for word in runs[0].split() if not word.startswith("+cases=")]
    period = next(clock["period_ns"] for clock in description["clocks"] if clock["port"] == "clk_core")
    top = {"models": models, "files": files, "top": description["bench"]["top"],
           "plusargs": plusargs + [f"+period_ns={period}", f"+cases={{folder}}/tests/cases"]}

    # The search unit bench, which drives search_stop in exact clk_core cycles, with the files that its script takes
    search = sorted(path.relative_to(source).as_posix() for path in (source / "rtl").glob("search_*.sv"))
    unit = {"models": [], "top": "search_top_tb", "plusargs": [],
            "files": ["tb/unit/search_reference_pkg.sv", "rtl/acq_search.sv"] + search
            + ["rtl/acq_clock_gate.sv", "rtl/acq_broadcast.sv", CLOCK_GATE_MODEL, "tb/unit/search_top_tb.sv"]}
    return {"stop run": top, "unit bench": unit}


def simulate(folder, bench):
    """Build a bench in Verilator and run it; returns its exit code and output."""
    work = folder / bench["top"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", work, "-o", "bench"]
    code, _ = run_status(command + bench["models"] + [folder / path for path in bench["files"]],
                         folder / f"{bench['top']}.build.log", timeout=BUILD_SECONDS)
    if code != 0:
        raise Missing(f"build exited {code}, see {folder / bench['top']}.build.log")

    # Randomize the state that reset does not set
    plusargs = [word.format(folder=folder) for word in bench["plusargs"]]
    result = run_status([work / "bench", "+verilator+seed+1", "+verilator+rand+reset+2"] + plusargs,
                        folder / f"{bench['top']}.log", timeout=RUN_SECONDS)
    shutil.rmtree(work)
    return result


def judge(code, output, stop_run):
    """Pass, or the first sign of a failure."""
    lines = [line.strip() for line in output.splitlines()]
    signs = [line for line in lines if "FAIL" in line or line.startswith("%Error")]

    # Name the unit bench's first search with errors, since its errors print without FAIL
    signs = [line for line in lines if re.match(r"search_top_tb: .*[1-9]\d* errors$", line)][:1] + signs
    if code != 0:
        signs.insert(0, f"the bench exited {code}")
    closing = re.search(r"acq_tb: (\d+) scenarios passed, 0 failed" if stop_run else r"search_top_tb: 0 errors", output)
    verdict = "BENCH PASS" if stop_run else "PASS"
    if not closing or verdict not in lines:
        signs.append(f"no {verdict} line with a closing count without failures")
    return not signs, signs[0] if signs else closing.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="mutants built and run at once (at most 4)")
    parser.add_argument("--out", default="build/checks/stop_mutants", help="output folder")
    parser.add_argument("--source", default=".",
                        help="folder that holds rtl, tb, model, tests and design.json, such as the ECO's build/eco/src")
    arguments = parser.parse_args()
    out_dir = ROOT / arguments.out
    checks = Checks("stop_mutants")

    def body():
        started = time.perf_counter()
        jobs = max(1, min(arguments.jobs, 4))

        # Copy the sources that the benches read
        source = out_dir / "src"
        shutil.rmtree(source, ignore_errors=True)
        source.mkdir(parents=True)
        # The build folder is a link, so the copy's folder is taken as written, not resolved
        origin_root = ROOT / arguments.source
        for name in ("rtl", "tb", "model", "tests", "design.json"):
            origin = need(origin_root / name, "project source")
            if origin.is_dir():
                shutil.copytree(origin, source / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
            else:
                shutil.copy2(origin, source / name)

        # A patched copy's description names its files under the copy's folder; the copy here names them from itself
        if origin_root != ROOT:
            folder = origin_root.relative_to(ROOT).as_posix() + "/"
            description = (source / "design.json").read_text()
            (source / "design.json").write_text(description.replace(f'"{folder}', '"').replace(f"={folder}", "="))
            checks.log(f"sources from {folder}")
        setup = bench_setup(source)

        # Check every substitution before any build
        for mutant in MUTANTS:
            probe = out_dir / "probe"
            shutil.rmtree(probe, ignore_errors=True)
            shutil.copytree(source / "rtl", probe / "rtl")
            mutate(probe, mutant)
        shutil.rmtree(probe)
        checks.log(f"{len(MUTANTS)} substitutions match once each; {len(EQUIVALENT)} listed as equivalent")

        def attempt(name, mutant):
            folder = out_dir / name
            shutil.rmtree(folder, ignore_errors=True)
            shutil.copytree(source, folder)
            changed = mutate(folder, mutant) if mutant else "none"
            step = time.perf_counter()
            outcomes = []
            for label, bench in setup.items():
                # A mutant outside the unit bench's files leaves its design as it was
                if mutant and mutant[1] not in bench["files"]:
                    outcomes.append((True, f"{label} not run, {mutant[1]} is not among its files"))
                    continue
                try:
                    passed, detail = judge(*simulate(folder, bench), label == "stop run")
                except Missing as fault:
                    passed, detail = None, str(fault)
                outcomes.append((passed, f"{label}: {detail}"))
            passes = [passed for passed, _ in outcomes]
            verdict = "error" if None in passes else "caught" if False in passes else "survived"
            details = [detail for _, detail in outcomes]
            detail = "; ".join(details)
            checks.log(f"{name}: {verdict} in {time.perf_counter() - step:.0f} s ({detail}); line: {changed}")
            return verdict, detail

        # Run the unmutated copy first
        verdict, detail = attempt("unmutated", None)
        if not checks.check("unmutated", verdict == "survived", f"the unmutated copy: {detail}"):
            return

        # Run every mutant, a few at a time
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(lambda mutant: attempt(mutant[0], mutant), MUTANTS))
        for mutant, (verdict, detail) in zip(MUTANTS, results):
            name, file_name, line_number, old, new, change = mutant
            place = f"{file_name}:{line_number} '{old}' -> '{new}' ({change})"
            if verdict == "survived" and name in EQUIVALENT:
                checks.check(name, True, f"survived, equivalent: {EQUIVALENT[name]}; {place}")
            elif verdict == "caught" and name in EQUIVALENT:
                checks.check(name, False, f"caught, though listed as equivalent ({detail}); {place}")
            else:
                checks.check(name, verdict == "caught", f"{verdict}: {detail}; {place}")
        caught = sum(verdict == "caught" for verdict, _ in results)
        checks.log(f"{caught} of {len(MUTANTS)} caught in {time.perf_counter() - started:.0f} s with {jobs} jobs")

    main_guard(checks, body)


if __name__ == "__main__":
    main()
