#!/usr/bin/env python3
"""Spare cell map of a level."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"
PREFIX = "spare_"
GROUP = re.compile(r"^spare_(g\d+_\d+)_")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


def log(message):
    print(f"spare map: {message}", flush=True)


def read_cells(path):
    """Size of each standard cell and its output pins; spacers (fill and decap) are not standard cells here."""
    cells = {}
    outputs = defaultdict(set)
    macro = None
    size = None
    kind = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, size, kind, pin = words[1], None, None, None
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif macro and words[0] == "CLASS":
            kind = " ".join(word for word in words[1:] if word != ";")
        elif macro and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
            if size and kind and kind.startswith("CORE") and "SPACER" not in kind:
                cells[macro] = size
            macro = None
    if not cells:
        sys.exit(f"spare map: no standard cells in {path}")
    return cells, outputs


def read_def(path, cells, outputs):
    """Placed standard cells as (name, cell, x, y, width, height) in um, the placement blockages, and the cells that
    drive spare cells alone, directly or through other such cells (the leaf clock buffers of spare flip-flops)."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"spare map: {path} has no units or no COMPONENTS section")
    units = float(units.group(1))
    placed = []
    for name, cell, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        if cell not in cells:
            continue
        width, height = cells[cell]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name.replace("\\", ""), cell, float(x) / units, float(y) / units, width, height))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for x0, y0, x1, y1 in re.findall(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                         section.group(1)):
            blockages.append(tuple(float(value) / units for value in (x0, y0, x1, y1)))

    # Find the loads of each cell's outputs
    masters = {name: cell for name, cell, *_ in placed}
    loads = defaultdict(set)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare map: {path} has no NETS section")
    spare_nets = defaultdict(dict)
    for net in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \))+)", section.group(1), re.M):
        pins = [(name.replace("\\", ""), pin.replace("\\", "")) for name, pin in re.findall(r"\( (\S+) (\S+) \)", net.group(2))]
        for name, pin in pins:
            if name.startswith(PREFIX):
                spare_nets[name][pin] = net.group(1).replace("\\", "")
        drivers = [name for name, pin in pins if pin in outputs.get(masters.get(name), ())]
        for driver in drivers:
            loads[driver].update(name for name, pin in pins if name != driver)
    serving = set()
    changed = True
    while changed:
        changed = False
        for name, names in loads.items():
            if name in serving or name.startswith(PREFIX) or not names:
                continue
            if all(load.startswith(PREFIX) or load in serving for load in names):
                serving.add(name)
                changed = True
    return placed, blockages, serving, spare_nets


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="final DEF of the level")
    parser.add_argument("--out", type=Path, required=True, help="CSV to write; the summary goes beside it as .txt")
    parser.add_argument("--limit", type=float, default=150.0,
                        help="largest distance in um from a standard cell to its nearest group's centre")
    parser.add_argument("--all-cells", action="store_true",
                        help="judge the cells under placement blockages (channels) as well")
    parser.add_argument("--lef", type=Path, default=CELL_LEF, help="standard-cell LEF")
    options = parser.parse_args()

    # Read the layout
    if not options.def_file.is_file():
        sys.exit(f"spare map: no DEF {options.def_file}")
    log(f"reading {options.def_file}")
    cells, outputs = read_cells(options.lef)
    placed, blockages, serving, spare_nets = read_def(options.def_file, cells, outputs)
    spares = [item for item in placed if item[0].startswith(PREFIX)]
    others = [item for item in placed if not item[0].startswith(PREFIX)]
    log(f"{len(placed)} standard cells, {len(spares)} of them spares, {len(blockages)} placement blockages")
    if not spares:
        sys.exit(f"spare map: FAIL, {options.def_file} has no cells named {PREFIX}*")

    # Group the spares by name and find each group's centre
    members = defaultdict(list)
    for name, cell, x, y, width, height in spares:
        found = GROUP.match(name)
        if not found:
            sys.exit(f"spare map: FAIL, {name} names no group (spare_g<row>_<column>_<cell>)")
        members[found.group(1)].append((name, cell, x, y, width, height))
    centres = {}
    for group, items in members.items():
        centres[group] = (sum(x + width / 2 for _, _, x, _, width, _ in items) / len(items),
                          sum(y + height / 2 for _, _, _, y, _, height in items) / len(items))
    log(f"{len(members)} groups")

    # Measure each cell's distance to the nearest group
    # Cells under a placement blockage (the top's channels) take no group, and cells that drive spares alone (the
    # spare flip-flops' leaf clock buffers) serve no logic that a fix changes; both are judged only with --all-cells.
    points = list(centres.values())
    judged = []
    blocked = []
    feeding = []
    for name, cell, x, y, width, height in others:
        cx, cy = x + width / 2, y + height / 2
        distance = min(math.hypot(cx - gx, cy - gy) for gx, gy in points)
        if not options.all_cells and any(inside(cx, cy, box) for box in blockages):
            blocked.append((distance, name, cx, cy))
        elif not options.all_cells and name in serving:
            feeding.append((distance, name, cx, cy))
        else:
            judged.append((distance, name, cx, cy))
    if not judged:
        sys.exit("spare map: FAIL, no standard cell to judge")
    worst = max(judged)
    over = sorted((item for item in judged if item[0] > options.limit), reverse=True)

    # Mark the spares that a change has taken
    # A logic spare is taken once its output drives a net or an input leaves its tie net, a spare flip-flop once its
    # D pin leaves the tie net.
    tie_net = re.compile(r"^spare_g\d+_\d+_low_\d+$")
    used = set()
    for name, cell, *_ in spares:
        if cell in TIES:
            continue
        nets = spare_nets.get(name, {})
        if "dfr" in cell:
            taken = "D" in nets and not tie_net.match(nets["D"])
        else:
            taken = any(pin in outputs.get(cell, ()) or not tie_net.match(net) for pin, net in nets.items())
        if taken:
            used.add(name)

    # Write the map
    source = os.path.relpath(options.def_file, ROOT)
    source = options.def_file if source.startswith("..") else source
    options.out.parent.mkdir(parents=True, exist_ok=True)
    with open(options.out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_map.py from {source}\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "group", "state"])
        for group in sorted(members, key=lambda name: tuple(int(part) for part in name[1:].split("_"))):
            for name, cell, x, y, _, _ in sorted(members[group]):
                writer.writerow([name, cell, f"{x:.2f}", f"{y:.2f}", group, "used" if name in used else "free"])
    log(f"wrote {options.out}")

    # Summarize
    by_cell = Counter(cell for _, cell, *_ in spares)
    flops = sum(count for cell, count in by_cell.items() if "dfr" in cell)
    ties = sum(count for cell, count in by_cell.items() if cell in TIES)
    mixes = Counter(tuple(sorted(Counter(cell for _, cell, *_ in items).items())) for items in members.values())
    common = mixes.most_common(1)[0][0]
    odd = sorted(group for group, items in members.items()
                 if tuple(sorted(Counter(cell for _, cell, *_ in items).items())) != common)
    lines = [
        f"# generated by scripts/spare_map.py from {source}",
        f"groups: {len(members)}",
        f"spare cells: {len(spares)} ({len(spares) - ties - flops} logic, {ties} tie, {flops} flip-flops)",
        "cells by type: " + ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())),
        f"groups that differ from the common mix: {', '.join(odd) if odd else 'none'}",
        f"spares in use: {len(used)}" + (f" ({', '.join(sorted(used))})" if used else ""),
        f"standard cells judged: {len(judged)}, largest distance to a group's centre {worst[0]:.1f} um "
        f"({worst[1]} at {worst[2]:.1f} {worst[3]:.1f}), limit {options.limit:.0f} um",
    ]
    if blocked:
        far = max(blocked)
        lines.append(f"not judged: {len(blocked)} cells under placement blockages, up to {far[0]:.1f} um from a "
                     f"group ({far[1]} at {far[2]:.1f} {far[3]:.1f})")
    if feeding:
        far = max(feeding)
        lines.append(f"not judged: {len(feeding)} cells that drive spare cells alone, up to {far[0]:.1f} um from a "
                     f"group ({far[1]} at {far[2]:.1f} {far[3]:.1f})")
    summary = options.out.with_suffix(".txt")
    summary.write_text("\n".join(lines) + "\n")
    for line in lines[1:]:
        log(line)
    log(f"wrote {summary}")

    if over:
        for distance, name, cx, cy in over[:10]:
            log(f"too far: {name} at {cx:.1f} {cy:.1f} um, {distance:.1f} um from the nearest group")
        sys.exit(f"spare map: FAIL, {len(over)} standard cells lie over {options.limit:.0f} um from every group")
    log("PASS")


if __name__ == "__main__":
    main()
