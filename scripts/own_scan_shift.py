#!/usr/bin/env python3
"""Scan shift simulation of both levels."""

import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

from own_common import BUILD, CORNERS, KIT, PLATFORM_DIR, ROOT, Checks, Missing, export, layout_of, main_guard, need, run

MAX_LENGTH = 1200
CHAINS = {"acq_part": 4, "acq_top": 20}
BENCHES = {"acq_part": "part_scan_tb", "acq_top": "top_scan_tb"}


def read_trace(path):
    """Chains as lists of (kind, name, detail) from scan_out back to scan_in, and the scan flip-flops."""
    chains = defaultdict(list)
    flops = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t") + ["", "", ""]
        chain, kind, name, detail = fields[:4]
        if kind == "scan_flop":
            flops.append(name)
        else:
            chains[int(chain)].append((kind, name, detail))
    return dict(chains), flops


def judge_trace(checks, level, chains, flops, partition_lengths):
    """Static lengths of each chain, with the structural checks that the trace allows."""
    lengths = {}
    chained = []
    for chain in range(CHAINS[level]):
        elements = chains.get(chain)
        if not elements:
            checks.check(f"{level} chain {chain} traced", False, f"no scan_out[{chain}] or nothing behind it")
            continue
        kinds = Counter(kind for kind, _, _ in elements)
        end_kind, end_name, _ = elements[-1]
        ended = end_kind == "port" and end_name == f"scan_in[{chain}]"
        length = kinds["flop"]
        for kind, name, detail in elements:
            if kind == "partition":
                inner = partition_lengths.get(int(detail))
                if inner is None:
                    raise Missing(f"no traced length of partition chain {detail}")
                length += inner
        chained += [name for kind, name, _ in elements if kind == "flop"]
        lengths[chain] = length
        problems = [f"{kind} {name} {detail}".strip() for kind, name, detail in elements
                    if kind in ("broken", "unexpected", "unended")]
        checks.check(f"{level} chain {chain} traced", ended and not problems,
                     f"{length} flip-flops from scan_in[{chain}], {kinds['latch']} latches, {kinds['inverter']} "
                     f"inverters, {kinds['partition']} partition chains; ends at {end_kind} {end_name}"
                     + (f"; faults {problems}" if problems else ""))
        checks.check(f"{level} chain {chain} length", 0 < length <= MAX_LENGTH,
                     f"{length} flip-flops, limit {MAX_LENGTH}")
        checks.check(f"{level} chain {chain} polarity", kinds["inverter"] % 2 == 0,
                     f"{kinds['inverter']} inverters on the chain")

    # Every scan flip-flop sits on exactly one chain
    duplicates = [name for name, count in Counter(chained).items() if count > 1]
    unchained = sorted(set(flops) - set(chained))
    checks.check(f"{level} scan flip-flops chained", not duplicates and not unchained and flops,
                 f"{len(flops)} scan flip-flops, {len(set(chained))} on chains, {len(unchained)} on none "
                 f"{unchained[:5]}, {len(duplicates)} on two")

    # The top's chain 0 crosses from clk_fe to clk_core through one lockup latch; the partitions' chains are
    # each used once
    if level == "acq_top":
        latches = {chain: [name for kind, name, _ in elements if kind == "latch"] for chain, elements in chains.items()}
        checks.check("acq_top lockup latch", len(latches.get(0, [])) == 1
                     and not any(latches[chain] for chain in latches if chain != 0),
                     f"latches by chain: { {chain: names for chain, names in latches.items() if names} }")
        used = Counter((name, detail) for elements in chains.values() for kind, name, detail in elements
                       if kind == "partition")
        checks.check("acq_top partition chains", len(used) == 16 and set(used.values()) == {1},
                     f"{len(used)} partition chains reached, each {sorted(set(used.values()))} times")
    return lengths


def cell_models(out_dir, bench_dir):
    """Verilog models of the kit's cells from Liberty, and empty memories."""
    out_dir.mkdir(parents=True, exist_ok=True)
    liberty = need(PLATFORM_DIR / "lib" / f"sg13g2_stdcell_{CORNERS['typ']['cells']}.lib", "standard-cell Liberty")
    cells = out_dir / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        out_dir / "cells.log")
    memories = out_dir / "memories.v"
    sram_libs = " ".join(f"read_liberty -lib {need(path, 'memory Liberty')};" for path in
                         sorted((KIT / "sg13g2_sram" / "lib").glob("RM_IHPSG13_*P_512x*_c2_bm_bist_typ_1p20V_25C.lib")))
    run(["yosys", "-q", "-p", f"{sram_libs} write_verilog -blackboxes -noattr {memories}"], out_dir / "memories.log")
    text = cells.read_text()
    if "module sg13g2_slgcp_1" in text:
        raise Missing("the Liberty models now hold the clock gate; drop tb/scan/sg13g2_slgcp_1.v")
    return [cells, memories, need(bench_dir / "sg13g2_slgcp_1.v", "clock gate model")]


def simulate(level, netlists, models, out_dir, seed, bench_dir):
    """Build the level's bench on its netlists and run it from a random start."""
    bench = BENCHES[level]
    build = out_dir / f"{bench}.build"
    sources = models + netlists + [need(bench_dir / "scan_flush.sv", "scan bench"),
                                   need(bench_dir / f"{bench}.sv", "scan bench")]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--top-module", bench, "-Mdir", build,
         "-o", bench, *sources], out_dir / f"{bench}.build.log", timeout=3600)
    return run([build / bench, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], out_dir / f"{bench}.log",
               timeout=1800)


def judge_run(checks, level, output, lengths):
    """Measured lengths and pattern checks against the traced lengths."""
    checks.check(f"{level} simulation finished", "scan: done" in output,
                 "the bench printed its closing line" if "scan: done" in output else "no closing line")
    measured = {int(chain): (int(length), int(ones)) for chain, length, ones in
                re.findall(r"^chain (\d+) length (-?\d+) ones (\d+)$", output, re.M)}
    patterns = {int(chain): (int(bits), int(wrong)) for chain, bits, wrong in
                re.findall(r"^chain (\d+) pattern (\d+) bits checked (\d+) wrong$", output, re.M)}
    for chain in range(CHAINS[level]):
        if chain not in measured or chain not in patterns:
            checks.check(f"{level} chain {chain} shift", False, "no result line from the bench")
            continue
        length, ones = measured[chain]
        bits, wrong = patterns[chain]
        expected = lengths.get(chain)
        checks.check(f"{level} chain {chain} shift length", length == expected and ones == 1,
                     f"a single 1 arrived after {length} cycles ({ones} ones seen), traced length {expected}")
        checks.check(f"{level} chain {chain} pattern", bits > 0 and wrong == 0,
                     f"{bits} bits compared, {wrong} wrong")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("place", "final"), default="final",
                        help="placed layouts (build/flow/LEVEL/3_place.def) or the final ones that signoff/ names")
    parser.add_argument("--part-def", help="partition DEF in place of the stage's")
    parser.add_argument("--top-def", help="top DEF in place of the stage's")
    parser.add_argument("--top-config", help="the top's sign-off configuration (default signoff/acq_top.toml)")
    parser.add_argument("--bench-dir", default=str(ROOT / "tb" / "scan"),
                        help="folder of the shift benches and the clock gate model (default tb/scan)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--out", default=str(BUILD / "scan"), help="output folder")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    checks = Checks("scan")

    def body():
        # Export netlists and chain traces
        overrides = {"acq_part": arguments.part_def, "acq_top": arguments.top_def}
        configs = {"acq_part": None, "acq_top": arguments.top_config}
        bench_dir = ROOT / arguments.bench_dir
        exported = {}
        for level in CHAINS:
            layout = layout_of(level, arguments.stage, overrides[level], configs[level])
            checks.log(f"{level}: exporting {layout['def']}")
            exported[level] = export(layout, out_dir / "export", netlist=True, chains=True)

        # Trace the chains statically
        part_chains, part_flops = read_trace(exported["acq_part"]["chains"])
        part_lengths = judge_trace(checks, "acq_part", part_chains, part_flops, {})
        top_chains, top_flops = read_trace(exported["acq_top"]["chains"])
        top_lengths = judge_trace(checks, "acq_top", top_chains, top_flops, part_lengths)

        # Flush every chain in simulation
        checks.log("writing cell models from the kit's Liberty")
        models = cell_models(out_dir / "models", bench_dir)
        checks.log("acq_part: building and running the shift bench")
        output = simulate("acq_part", [exported["acq_part"]["netlist"]], models, out_dir, arguments.seed, bench_dir)
        judge_run(checks, "acq_part", output, part_lengths)
        checks.log("acq_top: building and running the shift bench with the partitions' netlist")
        output = simulate("acq_top", [exported["acq_part"]["netlist"], exported["acq_top"]["netlist"]], models,
                          out_dir, arguments.seed, bench_dir)
        judge_run(checks, "acq_top", output, top_lengths)

    main_guard(checks, body)


if __name__ == "__main__":
    main()
