#!/usr/bin/env python3
"""Hand-off views of both levels."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from views import read_vars, run

ROOT = Path(os.environ["PROJECT_ROOT"])
LEVELS = ("acq_part", "acq_top")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CORNERS = ("slow", "typ", "fast")
SINGLE_RC = ("the platform has one RC rule file (rcx_patterns.rules) with one corner, so this one SPEF serves slow, "
             "typ and fast alike")


def log(message):
    print(f"handoff: {message}", flush=True)


def results_of(build, level, variant="base"):
    return build / level / "orfs" / "results" / "ihp-sg13g2" / level / variant


def folder_of(build, level, variant="base"):
    """The level's own folder of views: build/flow/LEVEL, or build/flow/LEVEL_VARIANT for another flow variant."""
    return build / (level if variant == "base" else f"{level}_{variant}")


def write_views(level, build, variant="base"):
    """Netlists and SPEF of a level's final database."""
    results = results_of(build, level, variant)
    values = read_vars(results.parents[3] / "objects" / "ihp-sg13g2" / level / "base" / "vars.sh")
    out_dir = folder_of(build, level, variant) / "handoff"
    out_dir.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_ODB": str(results / "6_final.odb"),
        "HANDOFF_NETLIST": str(out_dir / f"{level}.v"),
        "HANDOFF_NETLIST_SUPPLIES": str(out_dir / f"{level}_pg.v"),
        "HANDOFF_SPEF": str(out_dir / f"{level}.spef"),
        "HANDOFF_RCX_RULES": str(Path(values["PLATFORM_DIR"]) / "rcx_patterns.rules"),
        "TECH_LEF": values["TECH_LEF"],
    })
    log(f"{level}: netlists and SPEF")
    run([os.environ["OPENROAD_EXE"], "-exit", "-no_init", str(ROOT / "flow" / "handoff.tcl")], environment,
        out_dir / "handoff.log")


def layer_extent(def_path, layer):
    """Box, in um, of every shape that a DEF draws on one layer: special wires, signal wires and pin shapes.

    Special wires count by their width across their centre line; signal wires and vias on the layer by their centre
    points grown by the layer's 2.0 um default width all round, more than their half width and end extension.
    """
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for width, x0, y0, x1, y1 in re.findall(
            rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
        half = int(width) / 2
        if y0 == y1:
            boxes.append((min(int(x0), int(x1)), int(y0) - half, max(int(x0), int(x1)), int(y0) + half))
        else:
            boxes.append((int(x0) - half, min(int(y0), int(y1)), int(x0) + half, max(int(y0), int(y1))))
    grow = 2.0 * units
    for x0, y0, rest in re.findall(rf"(?:ROUTED|NEW) {layer} (?:TAPER )?\( (\d+) (\d+) \)([^\n]*)", text):
        points = [(int(x0), int(y0))]
        second = re.match(r" \( (\S+) (\S+) \)", rest)
        if second:
            points.append((int(x0) if second.group(1) == "*" else int(second.group(1)),
                           int(y0) if second.group(2) == "*" else int(second.group(2))))
        boxes += [(x - grow, y - grow, x + grow, y + grow) for x, y in points]
    if not boxes:
        sys.exit(f"handoff: {def_path} draws nothing on {layer}")
    return tuple(round(value / units, 3) for value in (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                         max(box[2] for box in boxes), max(box[3] for box in boxes)))


def open_margin(lef_text, macro, layer, box):
    """Obstruct one layer of a macro's LEF over a box in place of the whole outline."""
    pattern = rf"(MACRO {macro}\b.*?\n  OBS\n(?:.*?\n)*?    LAYER {layer} ;\n     RECT )[^\n]*( ;\n)"
    rewritten, count = re.subn(pattern, lambda found: f"{found.group(1)}{' '.join(f'{v:g}' for v in box)}{found.group(2)}",
                               lef_text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"handoff: no {layer} obstruction of {macro} to narrow")
    return rewritten


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def collect(build, out_dir, run_name, pin_order, top_variant="base"):
    """Copy every view into one folder and write its manifest; the top's come from its flow variant."""
    variants = {"acq_part": "base", "acq_top": top_variant}
    if not run_name:
        sys.exit("handoff: name the run, as in make handoff RUN=top-25")
    # Name the checkout, dirty only for changes of its own
    # make signoff's record rewrites runs/signoff.csv with the run's figures, which no view depends on.
    describe = git("describe", "--always")
    changed = [line.split(maxsplit=1)[-1] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
               if line.split(maxsplit=1)[-1] != "runs/signoff.csv"]
    if changed:
        describe += "-dirty"
    commit = git("rev-parse", "HEAD")
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    rows = []

    # Copy one file and note where it came from
    def take(source, name, level, view, corner="", note="", rewrite=None):
        source = Path(source)
        if not source.is_file():
            sys.exit(f"handoff: {source} is missing")
        shutil.copyfile(source, out_dir / name)
        if rewrite:
            (out_dir / name).write_text(rewrite((out_dir / name).read_text()))
        shown = os.path.relpath(source, ROOT) if str(source).startswith(f"{ROOT}/") else str(source)
        rows.append({"file": name, "level": level, "view": view, "corner": corner, "run": run_name,
                     "describe": describe, "commit": commit, "source": shown, "note": note,
                     "sha256": hashlib.sha256((out_dir / name).read_bytes()).hexdigest()})

    # Take the constraints that sign-off timed this very layout with
    # Its effective SDC of each mode and corner has the port budgets resolved to numbers, so it needs no helper of
    # the sign-off command.
    def signoff_constraints(level, results, variant):
        report_path = ROOT / "build" / "signoff" / folder_of(Path(), level, variant) / "report.json"
        if not report_path.is_file():
            sys.exit(f"handoff: no sign-off report of {level} at {report_path}; run make signoff first")
        report = json.loads(report_path.read_text())
        def_path = results / "6_final.def"
        judged = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()
                  if name.endswith(f"{level}/{variant}/6_final.def")}
        digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
        if judged.get("6_final.def") != digest:
            sys.exit(f"handoff: the sign-off report of {level} judged another layout than {def_path}")
        for mode in ("func", "shift"):
            for corner, folder in SIGNOFF_CORNERS.items():
                take(report_path.parent / "timing" / mode / folder / "effective.sdc",
                     f"{level}_{mode}_{corner}_signoff.sdc", level, "SDC as sign-off timed it", f"{mode} {corner}",
                     "written by sign-off's timing session: port budgets resolved to numbers, derates and limits included")

    for level in LEVELS:
        variant = variants[level]
        results = results_of(build, level, variant)
        signoff_constraints(level, results, variant)
        views = folder_of(build, level, variant) / "handoff"
        abstract = folder_of(build, level, variant) / "abstract"
        parts = "standard cells and SRAMs" + (", and acq_part" if level == "acq_top" else "")
        take(results / "6_final.gds", f"{level}.gds", level, "GDS", note=f"merged with {parts}")
        # The top's supply pins are TopMetal2 straps that the chip's grid continues across the margin, which holds no
        # TopMetal2 of the block: that layer is obstructed over the box of the block's own TopMetal2 shapes alone.
        if level == "acq_top":
            extent = layer_extent(results / "6_final.def", "TopMetal2")
            log(f"{level}: TopMetal2 obstructed over {extent} um")
            take(abstract / f"{level}.lef", f"{level}.lef", level, "LEF abstract",
                 note=f"every layer that the block uses is obstructed over the whole outline, but TopMetal2 over the "
                      f"box of the block's own TopMetal2 ({' '.join(f'{v:g}' for v in extent)} um), so that the "
                      f"margin stays free for the supply straps' continuations",
                 rewrite=lambda text: open_margin(text, level, "TopMetal2", extent))
        else:
            take(abstract / f"{level}.lef", f"{level}.lef", level, "LEF abstract",
                 note="every layer that the block uses is obstructed over the whole outline")
        for corner in CORNERS:
            take(abstract / f"{level}_{corner}.lib", f"{level}_{corner}.lib", level, "Liberty", corner,
                 "written in a session with this corner alone, from the functional SDC with scan ports timed and "
                 "reset ports left out; wires extracted with the technology LEF's cut resistances, as the SPEF")
        take(views / f"{level}.v", f"{level}.v", level, "netlist", note="without supply pins")
        take(views / f"{level}_pg.v", f"{level}_pg.v", level, "netlist", note="with supply pins")
        take(views / f"{level}.spef", f"{level}.spef", level, "SPEF", "slow typ fast", SINGLE_RC)
        take(folder_of(build, level, variant) / "spare_map.csv", f"{level}_spare_map.csv", level, "spare cell map",
             note="written by scripts/spare_map.py from the final DEF: instance, cell, location and group of every "
                  "spare cell")
        for mode in ("func", "shift"):
            take(ROOT / "constraints" / f"{level}_{mode}.sdc", f"{level}_{mode}.sdc", level, "SDC", mode,
                 "sources derate.tcl and limits.tcl beside it, and /opt/signoff/sdc.tcl of the sign-off command "
                 "(not copied)")
    take(ROOT / "constraints" / "derate.tcl", "derate.tcl", "both", "derates",
         note="OCV and aging derates, sourced by every SDC")
    take(ROOT / "constraints" / "limits.tcl", "limits.tcl", "both", "limits",
         note="transition and fanout limits, tightened to the kit's standard-cell Liberty that the session has loaded")
    take(pin_order, "pin_order.rst", "acq_top", "pass-through pin order",
         note="written by scripts/pin_order.py from the final DEF")

    # Write the manifest
    with open(out_dir / "MANIFEST.csv", "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    log(f"wrote {out_dir / 'MANIFEST.csv'}: {len(rows)} files of run {run_name} at {describe}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("views", "collect"))
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out")
    parser.add_argument("--run", default="")
    parser.add_argument("--pin-order")
    parser.add_argument("--variant", default="base",
                        help="the flow variant of the level (views) or of the top (collect), base unless given")
    options = parser.parse_args()
    if options.action == "views":
        write_views(options.level, Path(options.build), options.variant)
    else:
        collect(Path(options.build), Path(options.out), options.run, Path(options.pin_order), options.variant)


if __name__ == "__main__":
    main()
