#!/usr/bin/env python3
"""Clock tree of the top, level by level, from a routed layout."""

import argparse
import csv
import os
import statistics
import subprocess
import tempfile
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
ROOT = Path(__file__).resolve().parents[1]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Walk of the tree, read in OpenROAD's Python
# Arrivals are the clock's rising edge at each cell input, at the slow corner on extracted wires. After an odd
# number of inverters the input sees the falling edge, half a period later, and the summary folds it back.
SESSION = r"""
import os
import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ["TREE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["TREE_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
for library in os.environ["TREE_LIBS"].split():
    design.evalTclString(f"read_liberty {library}")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString(f"read_sdc {os.environ['TREE_SDC']}")
design.evalTclString(f"read_spef {os.environ['TREE_SPEF']}")
design.evalTclString("set_propagated_clock [all_clocks]")


def wire_length(net):
    wire = net.getWire()
    if wire is None:
        return 0.0
    total = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if not item.isVia():
                total += max(item.getDX(), item.getDY()) - min(item.getDX(), item.getDY())
    return total / dbu


out = open(os.environ["TREE_OUT"], "w")
out.write("parent\tlevel\tkind\tinst\tmaster\tx_um\ty_um\tarrival_ns\twire_um\tfanout\n")
queue = [(block.findNet(os.environ["TREE_CLOCK"]), 0, "port")]
while queue:
    net, level, parent = queue.pop(0)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_antenna"):
            continue
        found, x, y = iterm.getAvgXY()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        arrival = design.evalTclString(f"get_property [get_pins {{{pin}}}] arrival_max_rise")
        place = f"{x / dbu:.1f}\t{y / dbu:.1f}\t{arrival}"
        if inst.getMaster().isBlock():
            kind = "sram" if master.startswith("RM_IHPSG13_") else "partition"
            out.write(f"{parent}\t{level}\t{kind}\t{inst.getName()}\t{master}\t{place}\t-\t-\n")
            continue
        if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) or "lgcp" in master:
            outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
            if not outputs:
                continue
            after = outputs[0].getNet()
            kind = "gate" if "lgcp" in master else "buffer"
            fanout = sum(1 for pin in after.getITerms() if pin.isInputSignal())
            out.write(f"{parent}\t{level}\t{kind}\t{inst.getName()}\t{master}\t{place}\t"
                      f"{wire_length(after):.1f}\t{fanout}\n")
            queue.append((after, level + 1, inst.getName()))
            continue
        kind = "spare" if inst.getName().startswith("spare_") else "register"
        out.write(f"{parent}\t{level}\t{kind}\t{inst.getName()}\t{master}\t{place}\t-\t-\n")
out.close()
"""


def arrival(row, period):
    value = float(row["arrival_ns"])
    return value - period / 2 if value > period / 2 else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--partition-views", required=True, help="folder with acq_part.lef and acq_part_slow.lib")
    parser.add_argument("--out", required=True, help="table of every clock pin that the walk reaches")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period", type=float, default=8.333)
    args = parser.parse_args()

    views = Path(args.partition_views)
    environment = dict(os.environ)
    environment.update({
        "TREE_LEFS": " ".join(str(path) for path in (
            PLATFORM_DIR / "lef" / "sg13g2_tech.lef", PLATFORM_DIR / "lef" / "sg13g2_stdcell.lef",
            KIT / "sg13g2_sram" / "lef" / f"{SRAM}.lef", views / "acq_part.lef")),
        "TREE_LIBS": " ".join(str(path) for path in (
            PLATFORM_DIR / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
            KIT / "sg13g2_sram" / "lib" / f"{SRAM}_slow_1p08V_125C.lib", views / "acq_part_slow.lib")),
        "TREE_DEF": args.def_path,
        "TREE_SPEF": args.spef,
        "TREE_SDC": str(ROOT / "constraints" / "acq_top_func.sdc"),
        "TREE_OUT": args.out,
        "TREE_CLOCK": args.clock,
    })
    for name in ("TREE_LEFS", "TREE_LIBS"):
        for path in environment[name].split():
            if not Path(path).is_file():
                raise SystemExit(f"levels: {path} not found")
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(SESSION)
    print(f"levels: walking {args.clock} in {args.def_path}", flush=True)
    result = subprocess.run(["openroad", "-python", "-exit", "-threads", "4", script.name], env=environment,
                            capture_output=True, text=True)
    os.unlink(script.name)
    if result.returncode != 0 or not Path(args.out).is_file():
        raise SystemExit(f"levels: the timer failed\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    rows = list(csv.DictReader(open(args.out), delimiter="\t"))
    if not rows:
        raise SystemExit("levels: the walk reached no pin")

    # Summarize each level by kind
    print("level  kind       count  arrival ns min/mean/max   x um       y um        wire um  cells")
    for level in sorted({int(row["level"]) for row in rows}):
        kinds = {}
        for row in rows:
            if int(row["level"]) == level:
                kinds.setdefault(row["kind"], []).append(row)
        for kind, members in sorted(kinds.items()):
            times = [arrival(row, args.period) for row in members]
            xs = [float(row["x_um"]) for row in members]
            ys = [float(row["y_um"]) for row in members]
            wire = sum(float(row["wire_um"]) for row in members if row["wire_um"] != "-")
            cells = {}
            for row in members:
                if kind in ("buffer", "gate"):
                    short = row["master"].replace("sg13g2_", "")
                    cells[short] = cells.get(short, 0) + 1
            mix = " ".join(f"{name}:{count}" for name, count in sorted(cells.items()))
            print(f"{level:5d}  {kind:9s} {len(members):6d}  {min(times):.3f}/{statistics.mean(times):.3f}/"
                  f"{max(times):.3f}   {min(xs):4.0f}-{max(xs):4.0f}  {min(ys):4.0f}-{max(ys):4.0f}  "
                  f"{wire:8.0f}  {mix}")
    sinks = [arrival(row, args.period) for row in rows if row["kind"] in ("register", "spare")]
    parts = [arrival(row, args.period) for row in rows if row["kind"] == "partition"]
    print(f"levels: {len(sinks)} top registers, insertion mean {statistics.mean(sinks):.3f} ns, "
          f"min {min(sinks):.3f}, max {max(sinks):.3f}; partition clock pins at "
          f"{' '.join(f'{value:.3f}' for value in parts)} ns")


if __name__ == "__main__":
    main()
