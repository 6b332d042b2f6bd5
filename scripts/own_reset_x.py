#!/usr/bin/env python3
"""Four-state reset simulation of the top and the partition."""

import argparse
import json
import re
from pathlib import Path

from own_common import BUILD, KIT, ROOT, Checks, main_guard, need, run_status

DESCRIPTIONS = {"acq_top": "design.json", "acq_part": "designs/acq_part.json"}
BENCHES = {"acq_top": "top_reset_tb", "acq_part": "part_reset_tb"}

# Memory models of the kit, each with the behavioural core that it instantiates
MEMORY_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}


def file_list(level, source, out_dir):
    """The kit's cell and memory models, the level's RTL as its design description lists it, and the bench."""
    description = json.loads(need(source / DESCRIPTIONS[level], "design description").read_text())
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
    files += [need(source / path, "RTL file") for path in description["files"]]
    files.append(need(ROOT / "tb" / "reset" / f"{BENCHES[level]}.sv", "reset bench"))
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = out_dir / f"{level}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing, len(description["files"])


def judge(checks, level, code, output):
    """Closing lines of one bench run."""
    before = re.search(r"before any reset (\d+) of (\d+) output bits are unknown", output)
    counts = re.search(r"reset: (\d+) samples, (\d+) violations", output)
    errors = [line[len("reset: violation: "):] for line in output.splitlines() if line.startswith("reset: violation: ")]
    checks.check(f"{level} simulation", code == 0 and counts is not None,
                 f"the simulator exited {code}" + ("" if counts else ", no closing count"))
    if before:
        checks.check(f"{level} unknown start", int(before.group(1)) > 0,
                     f"{before.group(1)} of {before.group(2)} output bits unknown before the first reset")
    else:
        checks.check(f"{level} unknown start", False, "no line on the state before reset")
    if counts:
        checks.check(f"{level} outputs known after reset", int(counts.group(2)) == 0 and "RESET PASS" in output,
                     f"{counts.group(1)} samples, {counts.group(2)} violations"
                     + (f"; first: {errors[:3]}" if errors else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=str(ROOT),
                        help="folder that holds the design descriptions and rtl/ (default: this checkout)")
    parser.add_argument("--seed", type=int, default=1, help="the simulator's seed")
    parser.add_argument("--out", default=str(BUILD / "reset"), help="output folder")
    arguments = parser.parse_args()
    source = Path(arguments.source).resolve()
    out_dir = Path(arguments.out)
    checks = Checks("reset")

    def body():
        for level in ("acq_part", "acq_top"):
            listing, count = file_list(level, source, out_dir)
            checks.log(f"{level}: {count} RTL files from {source}, bench {BENCHES[level]}")
            code, output = run_status([ROOT / "tools" / "four_state.sh", BENCHES[level], arguments.seed, listing],
                                      out_dir / f"{level}.log", timeout=1800)
            for line in output.splitlines():
                if line.startswith("reset:") and not line.startswith("reset: violation"):
                    checks.log(f"{level}: {line[len('reset: '):]}")
            judge(checks, level, code, output)

    main_guard(checks, body)


if __name__ == "__main__":
    main()
