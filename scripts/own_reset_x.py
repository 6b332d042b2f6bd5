#!/usr/bin/env python3
"""Four-state reset simulation of the top and the partition."""

import argparse
import json
import re
from pathlib import Path

from own_common import BUILD, KIT, LEVELS, ROOT, Checks, export, layout_of, main_guard, need, run_status

DESCRIPTIONS = {"acq_top": "design.json", "acq_part": "designs/acq_part.json"}
BENCHES = {"acq_top": "top_reset_tb", "acq_part": "part_reset_tb"}

SCAN_WIDTHS = {"acq_top": 20, "acq_part": 4}

# Memory models of the kit, each with the behavioural core that it instantiates
MEMORY_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

# Bench variant for netlists, in which scan_out comes from the chains' last flip-flops and not from the RTL's tie
NETLIST_DEFINE = "RESET_NETLIST"
SCAN_LINE = re.compile(r"^reset: scan_out unknown after reset: (\d+) of (\d+) bits \(([^)]*)\) in (\d+) samples$", re.M)
TIE_LINE = re.compile(r"^reset: scan_out away from its tie value 0 in (\d+) samples$", re.M)


def file_list(level, description, design_files, bench_dir, out_dir, defines=()):
    """The bench's defines, the kit's cell and memory models, the level's design files and the bench, in a file list."""
    cells = KIT / "sg13g2_stdcell" / "verilog"
    files = [f"+define+{name}" for name in defines]
    files += [need(cells / "sg13g2_stdcell.v", "cell models"), need(cells / "sg13g2_udp.v", "cell primitives")]
    cores = set()
    for macro in description.get("macros") or []:
        # A hardened block comes as its RTL or its netlist among the design files
        if macro in LEVELS:
            continue
        files.append(need(KIT / "sg13g2_sram" / "verilog" / f"{macro}.v", f"model of {macro}"))
        cores.add(MEMORY_CORES["1P" if "_1P_" in macro else "2P"])
    files += [need(KIT / "sg13g2_sram" / "verilog" / core, "memory core model") for core in sorted(cores)]
    files += design_files
    files.append(need(bench_dir / f"{BENCHES[level]}.sv", "reset bench"))
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = out_dir / f"{level}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing


def judge_scan_out(checks, level, netlist, output):
    """The bench's closing lines on scan_out: every bit known after reset, and at the tie value in the RTL."""
    found = SCAN_LINE.findall(output)
    ties = TIE_LINE.findall(output)
    if (netlist and ties) or (not netlist and len(ties) != 1):
        checks.check(f"{level} bench variant", False,
                     f"{len(ties)} lines on the tie value of scan_out, which only the RTL variant prints once")
        return None
    if len(found) != 1:
        checks.check(f"{level} scan_out after reset", False,
                     f"{len(found)} lines on scan_out after reset, one expected: the bench stopped early")
        return None
    unknown, width, listed, samples = found[0]
    bits = [] if listed == "none" else [int(word) for word in listed.split()]
    consistent = (int(width) == SCAN_WIDTHS[level] and len(bits) == int(unknown)
                  and all(0 <= bit < int(width) for bit in bits) and (int(unknown) == 0) == (int(samples) == 0))
    if not consistent:
        checks.check(f"{level} scan_out after reset", False,
                     f"unparsed scan_out line for {SCAN_WIDTHS[level]} bits: {found[0]}")
        return None
    source = "the chains' last flip-flops" if netlist else "the RTL's tie"
    checks.check(f"{level} scan_out after reset", int(unknown) == 0,
                 f"{unknown} of {width} bits unknown from the reset's assertion on, in {samples} samples "
                 f"(bits {listed}); scan_out comes from {source}")
    if not netlist:
        checks.check(f"{level} scan_out tie", int(ties[0]) == 0,
                     f"scan_out away from the RTL's tie value 0 in {ties[0]} samples")
    return {"unknown": int(unknown), "width": int(width), "bits": bits, "samples": int(samples)}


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
    parser.add_argument("--top-design", help="the top's design description, whose files are named from the project's "
                        "root, in place of the one in --source")
    parser.add_argument("--netlist", action="store_true",
                        help="simulate the netlists of the final layouts in place of the RTL, with scan_out from "
                        "the chains' last flip-flops")
    parser.add_argument("--part-def", help="with --netlist, partition DEF in place of the one that signoff/ names")
    parser.add_argument("--top-def", help="with --netlist, top DEF in place of the one that signoff/ names")
    parser.add_argument("--top-config", help="with --netlist, the top's sign-off configuration, which names its DEF "
                        "(default signoff/acq_top.toml)")
    parser.add_argument("--bench-dir", default=str(ROOT / "tb" / "reset"), help="folder of the reset benches")
    parser.add_argument("--seed", type=int, default=1, help="the simulator's seed")
    parser.add_argument("--out", default=str(BUILD / "reset"), help="output folder")
    arguments = parser.parse_args()
    source = Path(arguments.source).resolve()
    bench_dir = ROOT / arguments.bench_dir
    out_dir = Path(arguments.out)
    checks = Checks("reset")
    figures = {}

    def body():
        # Export both levels' netlists when they stand in for the RTL
        # The top's netlist instantiates the partition as a block, so the top's run reads both netlists.
        netlists = {}
        if arguments.netlist:
            overrides = {"acq_part": (arguments.part_def, None), "acq_top": (arguments.top_def, arguments.top_config)}
            for level, (def_override, config_path) in overrides.items():
                layout = layout_of(level, "final", def_override, config_path)
                checks.log(f"{level}: writing the netlist of {layout['def']}")
                netlists[level] = export(layout, out_dir / "export", netlist=True)["netlist"]

        for level in ("acq_part", "acq_top"):
            if arguments.top_design and level == "acq_top":
                description = json.loads(need(ROOT / arguments.top_design, "design description").read_text())
                root = ROOT
            else:
                description = json.loads(need(source / DESCRIPTIONS[level], "design description").read_text())
                root = source
            if arguments.netlist:
                design_files = [netlists["acq_part"]] + ([netlists["acq_top"]] if level == "acq_top" else [])
                origin = "the netlists " + ", ".join(str(path) for path in design_files)
            else:
                design_files = [need(root / path, "RTL file") for path in description["files"]]
                origin = f"{len(design_files)} RTL files from {root}"
            defines = [NETLIST_DEFINE] if arguments.netlist else []
            listing = file_list(level, description, design_files, bench_dir, out_dir, defines)
            checks.log(f"{level}: {origin}, bench {bench_dir / BENCHES[level]}.sv")
            code, output = run_status([ROOT / "tools" / "four_state.sh", BENCHES[level], arguments.seed, listing],
                                      out_dir / f"{level}.log", timeout=1800)
            for line in output.splitlines():
                if line.startswith("reset:") and not line.startswith("reset: violation"):
                    checks.log(f"{level}: {line[len('reset: '):]}")
            judge(checks, level, code, output)
            figures[level] = judge_scan_out(checks, level, arguments.netlist, output)

        # Record the scan_out figures of the run
        lines = ["level     unknown  of  bits"]
        for level, figure in figures.items():
            if figure:
                listed = " ".join(str(bit) for bit in figure["bits"]) or "none"
                lines.append(f"{level:9} {figure['unknown']:7} {figure['width']:3}  {listed}")
            else:
                lines.append(f"{level:9} no figure")
        (out_dir / "scan_out.txt").write_text("\n".join(lines) + "\n")
        checks.log(f"scan_out unknown after reset, by level, in {out_dir / 'scan_out.txt'}")

    main_guard(checks, body)


if __name__ == "__main__":
    main()
