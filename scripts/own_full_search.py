#!/usr/bin/env python3
"""Full search of the top-level bench."""

import argparse
import json
import os
import re
import shlex
import time
from pathlib import Path

from own_common import BUILD, KIT, ROOT, Checks, Missing, main_guard, need, run_status

TEST = "full_search"
PASSES = 2048

# The requirements' search time of 16,384 delays, read as about 2.1 million cycles within 5%
REQUIRED_CYCLES = 2_100_000
REQUIRED_SPREAD = 0.05

# The specification's bound: passes of 1,024 cycles, plus what its goal for 16 passes leaves beyond 15 of them
PASS_CYCLES = 1024
FIXED_CYCLES = 17_400 - 15 * PASS_CYCLES

# Memory models of the kit, each with the behavioural core that it instantiates
MEMORY_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}


def file_list(out_dir, description_path):
    """The kit's cell and memory models, the RTL and the bench, as the design description lists them."""
    description = json.loads(need(description_path, "design description").read_text())
    cells = KIT / "sg13g2_stdcell" / "verilog"
    files = [need(cells / "sg13g2_stdcell.v", "cell models"), need(cells / "sg13g2_udp.v", "cell primitives")]
    cores = set()
    rtl_modules = {Path(path).stem for path in description["files"]}
    for macro in description.get("macros") or []:
        # A hardened block is simulated as its RTL
        if macro in rtl_modules:
            continue
        files.append(need(KIT / "sg13g2_sram" / "verilog" / f"{macro}.v", f"model of {macro}"))
        cores.add(MEMORY_CORES["1P" if "_1P_" in macro else "2P"])
    files += [need(KIT / "sg13g2_sram" / "verilog" / core, "memory core model") for core in sorted(cores)]
    files += [need(ROOT / path, "RTL file") for path in description["files"]]
    files += [need(ROOT / path, "bench file") for path in description["bench"]["files"]]
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = out_dir / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing, description


def expected_words(case_dir):
    """Report words of the case, up to the closing 00000000."""
    words = []
    for line in need(case_dir / TEST / "expect.hex", "expected report words").read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        if int(text, 16) == 0:
            return words
        words.append(text)
    raise Missing(f"{case_dir / TEST / 'expect.hex'} has no closing 00000000")


def judge(checks, code, output, expected):
    """Closing lines of the run."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = bench_lines[-1:] == ["BENCH PASS"] and not failures
    checks.check("bench verdict", code == 0 and passed,
                 f"the simulator exited {code}, " + (f"{len(failures)} BENCH FAIL lines, first: {failures[0]}"
                                                      if failures else f"last verdict {(bench_lines or ['none'])[-1]}"))

    closing = re.search(r"acq_tb: (\d+) stream words, (\d+) report words", output)
    received = int(closing.group(2)) if closing else None
    checks.check("report words", received == len(expected),
                 f"{received} report words received, {len(expected)} expected"
                 if closing else "no closing count of the bench")

    figure = re.search(r"^FIGURE full_search_cycles (\d+)$", output, re.M)
    if not figure:
        checks.check("search time", False, "no FIGURE full_search_cycles line")
        return None
    cycles = int(figure.group(1))
    low = REQUIRED_CYCLES * (1 - REQUIRED_SPREAD)
    high = REQUIRED_CYCLES * (1 + REQUIRED_SPREAD)
    checks.check("search time", low <= cycles <= high,
                 f"{cycles} clk_core cycles for {PASSES} passes, required about {REQUIRED_CYCLES} ({low:.0f} to "
                 f"{high:.0f})")
    bound = (PASSES - 1) * PASS_CYCLES + FIXED_CYCLES
    checks.check("pass time", cycles <= bound,
                 f"{cycles} clk_core cycles, {cycles - (PASSES - 1) * PASS_CYCLES} more than {PASSES - 1} passes of "
                 f"{PASS_CYCLES}, at most {bound} ({FIXED_CYCLES} more)")
    for index, later in enumerate(re.findall(r"done word on rpt_data (\d+) clk_core cycles", output)[1:], 1):
        checks.log(f"search {index} took {later} clk_core cycles")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json",
                        help="design description, with paths from the project's root (default: design.json)")
    parser.add_argument("--cases", help="folder that holds the case (default: the bench's data folder in the design "
                        "description, tests/cases for the release)")
    parser.add_argument("--out", default=str(BUILD / "full_search"), help="output folder")
    parser.add_argument("--timeout-us", type=int, default=60000, help="the bench's bound on simulated time")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    checks = Checks("full_search")

    def body():
        command = os.environ.get("BENCH_SIM_COMMAND", "").strip()
        if not command:
            raise Missing("BENCH_SIM_COMMAND is not set; run make full-search, which takes it from tools/tools.mk")
        if "{files}" not in command or "{top}" not in command:
            raise Missing(f"BENCH_SIM_COMMAND names no {{files}} or no {{top}}: {command}")
        listing, description = file_list(out_dir, ROOT / arguments.design)

        # Take the cases that the bench reads with this description, unless a folder is given
        data = description["bench"].get("data") or []
        if not arguments.cases and len(data) != 1:
            raise Missing(f"{arguments.design} names {len(data)} bench data folders; give --cases")
        case_dir = ROOT / (arguments.cases or data[0])
        expected = expected_words(case_dir)
        period = description["clocks"][0]["period_ns"]
        checks.log(f"{len(description['files'])} RTL files, bench {description['bench']['top']}, case "
                   f"{case_dir / TEST}, {len(expected)} report words expected")

        # Run the bench and keep its log
        log_path = out_dir / f"{TEST}.log"
        checks.log(f"running +test={TEST} in the simulator, log {log_path}")
        started = time.perf_counter()
        simulate = [word.format(files=listing, top=description["bench"]["top"]) for word in shlex.split(command)]
        code, output = run_status(simulate + [f"+test={TEST}", f"+cases={case_dir}",
                                              f"+timeout_us={arguments.timeout_us}", f"+period_ns={period}"],
                                  log_path, timeout=3600)
        seconds = time.perf_counter() - started
        for line in output.splitlines():
            if "done word on rpt_data" in line or line.startswith("FIGURE") or "BENCH FAIL" in line:
                checks.log(line.strip())
        checks.log(f"run took {seconds:.0f} s")
        cycles = judge(checks, code, output, expected)
        if cycles is not None:
            print(f"FIGURE full_search_cycles {cycles}", flush=True)

    main_guard(checks, body)


if __name__ == "__main__":
    main()
