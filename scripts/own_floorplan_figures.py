#!/usr/bin/env python3
"""Utilization, channels and static drop of both levels."""

import argparse
import re
from pathlib import Path

from own_common import BUILD, ROOT, Checks, Missing, digest, export, layout_of, main_guard, need, signoff_report
from own_common import report_path as default_report

CHANNEL_UM = 30.0
LEVEL_DROP_PCT = 1.0
TOTAL_DROP_PCT = 2.0
RAILS = ("VDD", "VSS")
SUPPLY_V = 1.2


def read_geometry(path):
    """Outline, macros and cell area from an exported layout."""
    geometry = {"macros": []}
    for line in need(path, "layout geometry").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("die", "core"):
            geometry[fields[0]] = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            geometry["macros"].append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif fields[0] == "cells":
            geometry["cells"] = (int(fields[1]), float(fields[2]))
        elif fields[0] == "unplaced":
            geometry["unplaced"] = int(fields[1])
    for key in ("die", "core", "cells", "unplaced"):
        if key not in geometry:
            raise Missing(f"no {key} line in {path}")
    return geometry


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def utilization(checks, level, geometry, report):
    """Utilization from the sign-off report's placement figures, else from the layout."""
    figures = (report or {}).get("figures", {})
    core = area(geometry["core"])
    macros = sum(area(box) for _, _, box in geometry["macros"])
    own = 100.0 * (geometry["cells"][1] + macros) / core
    if "utilisation_pct" in figures:
        source = "the sign-off report"
        value = float(figures["utilisation_pct"])
    else:
        source = "the layout (cells, taps and macros over the core; no fill or decap)"
        value = own
    checks.check(f"{level} utilization", geometry["unplaced"] == 0 and 0 < value <= 100,
                 f"{value:.1f}% from {source}; {geometry['cells'][0]} cells of {geometry['cells'][1]:.0f} um2 and "
                 f"{len(geometry['macros'])} macros of {macros:.0f} um2 in a core of {core:.0f} um2, "
                 f"{geometry['unplaced']} instances unplaced")
    return value


def channels(checks, geometry):
    """Gaps between the partitions: channels inside each column, the spine between the columns."""
    partitions = [(name, box) for name, master, box in geometry["macros"] if master == "acq_part"]
    memories = [box for name, master, box in geometry["macros"] if master != "acq_part"]
    if len(partitions) != 4:
        raise Missing(f"{len(partitions)} partitions found in the top, expected 4")
    found = 0
    for index, (first, a) in enumerate(partitions):
        for second, b in partitions[index + 1:]:
            same_column = min(a[2], b[2]) > max(a[0], b[0])
            same_row = min(a[3], b[3]) > max(a[1], b[1])
            if same_column:
                gap = max(a[1], b[1]) - min(a[3], b[3])
                span = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                blocked = [box for box in memories if box[0] < span[2] and box[2] > span[0]
                           and box[1] < span[3] and box[3] > span[1]]
                checks.check(f"channel {first} to {second}", 0 <= gap <= CHANNEL_UM and not blocked,
                             f"{gap:.2f} um, limit {CHANNEL_UM} um, {len(blocked)} macros in it")
                found += 1
            elif same_row:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                checks.log(f"spine between {first} and {second}: {gap:.2f} um (not a channel, so not judged)")
    checks.check("channels found", found == 2, f"{found} channels between partitions of one column, expected 2")


def drop_from_report(checks, level, report, path):
    """Per-rail drop in percent from the sign-off report's ir check, or None when that check gave no figure."""
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail") or "ir" in report.get("not_run", []):
        reason = "was not run" if not check else f"ended as {check.get('status')}"
        checks.log(f"{level}: the ir check in {path} {reason}")
        return None
    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").split("/")[-1]
        found = re.search(r"(-?[0-9.]+)\s*%", item.get("text", ""))
        if rail in RAILS and found:
            drops[rail] = float(found.group(1))
    if set(drops) != set(RAILS):
        raise Missing(f"the ir check in {path} gives no percentage for {sorted(set(RAILS) - set(drops))}")
    return drops


def drop_from_flow(level, def_path):
    """Per-rail drop in percent from the flow's final report, or None when it did not analyse this layout."""
    base = ROOT / "build" / "flow" / level / "orfs"
    # A DEF among the flow's results names its variant (base, or another flow variant); any other is
    # compared with the release's
    results = base / "results" / "ihp-sg13g2" / level
    parent = Path(def_path).resolve().parent
    variant = parent.name if parent.parent == results.resolve() else "base"
    log = base / "logs" / "ihp-sg13g2" / level / variant / "6_report.log"
    final = base / "results" / "ihp-sg13g2" / level / variant / "6_final.def"
    if not log.exists() or not final.exists():
        return None, log
    if log.stat().st_mtime < final.stat().st_mtime:
        raise Missing(f"{log} is older than the flow's {final}")
    if Path(def_path).resolve() != final.resolve() and digest(def_path) != digest(final):
        raise Missing(f"the flow's drop analysis covers {final}, not {def_path}")
    text = log.read_text(errors="replace")
    drops = {}
    for block in re.split(r"#+ IR report #+", text)[1:]:
        net = re.search(r"Net\s*:\s*(\S+)", block)
        percent = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", block)
        if net and percent and net.group(1) in RAILS:
            drops[net.group(1)] = float(percent.group(1))
    if set(drops) != set(RAILS):
        raise Missing(f"the IR section of {log} gives no drop for {sorted(set(RAILS) - set(drops))}")
    return drops, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("place", "final"), default="final",
                        help="placed layouts (build/flow/LEVEL/3_place.def) or the final ones that signoff/ names")
    parser.add_argument("--part-def", help="partition DEF in place of the stage's")
    parser.add_argument("--top-def", help="top DEF in place of the stage's")
    parser.add_argument("--part-report", help="the partition's sign-off report.json (default build/signoff/acq_part)")
    parser.add_argument("--top-report", help="the top's sign-off report.json (default build/signoff/NAME, NAME that of "
                        "the top's configuration)")
    parser.add_argument("--top-config", help="the top's sign-off configuration (default signoff/acq_top.toml)")
    parser.add_argument("--out", default=str(BUILD / "floorplan"), help="output folder")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    checks = Checks("floorplan")

    def body():
        top_report = arguments.top_report or default_report("acq_top", arguments.top_config)
        overrides = {"acq_part": (arguments.part_def, arguments.part_report or default_report("acq_part"), None),
                     "acq_top": (arguments.top_def, top_report, arguments.top_config)}
        drops = {}
        for level, (def_override, report_path, config_path) in overrides.items():
            layout = layout_of(level, arguments.stage, def_override, config_path)
            checks.log(f"{level}: {layout['def']}")
            geometry = read_geometry(export(layout, out_dir, geometry=True)["geometry"])
            report, found = signoff_report(level, layout["def"], report_path)
            checks.log(f"{level}: sign-off report {found}" if report else f"{level}: {found}; it is not used")
            utilization(checks, level, geometry, report)
            if level == "acq_top":
                channels(checks, geometry)

            # Static drop, from the sign-off report when it has one, else from the flow's final report
            try:
                level_drops = drop_from_report(checks, level, report, report_path) if report else None
                source = f"the sign-off report {report_path}"
                if level_drops is None:
                    level_drops, log = drop_from_flow(level, layout["def"])
                    source = f"the flow's own drop analysis in {log}"
                    if level_drops is None:
                        raise Missing(f"neither {report_path} holds an ir check nor {log} exists")
            except Missing as fault:
                checks.check(f"{level} drop", False, f"no static drop: {fault}")
                continue
            drops[level] = level_drops
            for rail in RAILS:
                checks.check(f"{level} {rail} drop", level_drops[rail] <= LEVEL_DROP_PCT,
                             f"{level_drops[rail]:.3f}% ({level_drops[rail] * SUPPLY_V * 10:.1f} mV at {SUPPLY_V} V) "
                             f"from {source}, limit {LEVEL_DROP_PCT}%")

        # Both levels' drops add up on each rail
        if len(drops) != 2:
            checks.check("drop of both levels", False, f"drops of {sorted(drops)} only")
            return
        for rail in RAILS:
            total = drops["acq_part"][rail] + drops["acq_top"][rail]
            checks.check(f"{rail} drop of both levels", total <= TOTAL_DROP_PCT,
                         f"{drops['acq_part'][rail]:.3f}% + {drops['acq_top'][rail]:.3f}% = {total:.3f}%, "
                         f"limit {TOTAL_DROP_PCT}%")

    main_guard(checks, body)


if __name__ == "__main__":
    main()
