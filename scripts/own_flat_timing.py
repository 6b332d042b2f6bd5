#!/usr/bin/env python3
"""Flat timing, insertion delay and skew across the hierarchy."""

import argparse
from pathlib import Path

from own_common import (BUILD, CORNERS, PARTITIONS, ROOT, Checks, Missing, export, layout_of, main_guard, need,
                        report_path, run, signoff_config, signoff_report)

INSERTION_TOP_NS = 5.1
INSERTION_PARTITION_NS = 3.0
SKEW_NS = 0.6
TIMED_CORNERS = ("slow", "fast")
SRAM_CLOCK_PINS = 27


def parasitics(level, stage, layout, out_dir, checks, report_file):
    """Netlist and parasitics of one level for each corner, with a note of where they came from."""
    if stage == "place":
        exported = export(layout, out_dir / "export", netlist=True, spef=True)
        return exported["netlist"], {corner: exported["spef"] for corner in TIMED_CORNERS}, \
            "estimated from the placement (no wires), the same for both corners"
    # Take the sign-off command's parasitics when its finished report judged this very layout
    report, found = signoff_report(level, layout["def"], report_file)
    if report:
        signoff_dir = found.parent
        spefs = {corner: signoff_dir / "parasitics" / f"{CORNERS[corner]['name']}.spef" for corner in TIMED_CORNERS}
        netlist = signoff_dir / "layout" / "final.v"
        if netlist.exists() and all(path.exists() for path in spefs.values()):
            return netlist, spefs, f"extracted by the sign-off command ({signoff_dir})"
        found = f"{signoff_dir} holds no final.v or no parasitics of both corners"
    checks.log(f"{level}: {found}; extracting from the routed layout")
    exported = export(layout, out_dir / "export", netlist=True, extract=True)
    return exported["netlist"], {corner: exported["spef"] for corner in TIMED_CORNERS}, \
        "extracted with the platform's rules at their one corner, the same for both corners"


def read_figures(path):
    """Figures, clock arrivals and partition entries of one session."""
    figures = {}
    arrivals = {}
    entries = {}
    for line in need(path, "figures of a timing session").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "arrival":
            if len(fields) != 5:
                raise Missing(f"{path}: an arrival line without its arrivals and slew: {line}")
            arrivals[fields[1]] = tuple(float(value) for value in fields[2:5])
        elif fields[0] == "entry":
            entries[fields[1]] = None if fields[2] == "none" else (fields[2], float(fields[3]), float(fields[4]))
        else:
            figures[fields[0]] = float(fields[1])
    return figures, arrivals, entries


def judge_clocks(checks, session, arrivals, entries):
    """Insertion delay and skew from the clock arrivals of one session."""
    if not arrivals:
        checks.check(f"{session} clock sinks", False, "no clock arrival was recorded")
        return
    memories = [name for name in arrivals if "RM_" in name or name.endswith(("/A_CLK", "/B_CLK"))]
    in_partitions = {instance: [name for name in arrivals if name.startswith(instance + "/")] for instance in PARTITIONS}
    checks.check(f"{session} clock sinks", len(memories) == SRAM_CLOCK_PINS and all(in_partitions.values()),
                 f"{len(arrivals)} register and memory clock pins, {len(memories)} of them memory clock pins "
                 f"(expected {SRAM_CLOCK_PINS}), "
                 + ", ".join(f"{instance} {len(names)}" for instance, names in in_partitions.items()))

    # Insertion through the hierarchy, from the clk_core port
    worst = max(arrivals, key=lambda name: arrivals[name][0])
    checks.check(f"{session} insertion through the hierarchy", arrivals[worst][0] <= INSERTION_TOP_NS,
                 f"{arrivals[worst][0]:.3f} ns at {worst}, limit {INSERTION_TOP_NS} ns")

    # Insertion inside each partition, from the cell that drives its clock pin
    for instance, names in in_partitions.items():
        entry = entries.get(instance)
        if entry is None or not names:
            checks.check(f"{session} insertion in {instance}", False, "no clock entry or no clock pins found")
            continue
        worst = max(names, key=lambda name: arrivals[name][0])
        inside = arrivals[worst][0] - entry[1]
        checks.check(f"{session} insertion in {instance}", inside <= INSERTION_PARTITION_NS,
                     f"{inside:.3f} ns from {entry[0]} ({entry[1]:.3f} ns) to {worst}, limit {INSERTION_PARTITION_NS} ns")

    # Note the slowest clock pin; the sign-off command judges slew, so this is a figure only
    slowest = max(arrivals, key=lambda name: arrivals[name][2])
    checks.log(f"{session}: slowest clock pin {slowest}, {arrivals[slowest][2]:.3f} ns transition")

    # Skew over every clk_core register and memory clock pin of the hierarchy
    late = sorted(arrivals, key=lambda name: arrivals[name][0])
    skew = arrivals[late[-1]][0] - arrivals[late[0]][0]
    early_spread = max(value[1] for value in arrivals.values()) - min(value[1] for value in arrivals.values())
    checks.check(f"{session} skew", skew <= SKEW_NS,
                 f"{skew:.3f} ns between {late[0]} ({arrivals[late[0]][0]:.3f}) and {late[-1]} "
                 f"({arrivals[late[-1]][0]:.3f}) on late arrivals ({early_spread:.3f} ns on early ones), "
                 f"limit {SKEW_NS} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("place", "final"), default="final",
                        help="placed layouts (build/flow/LEVEL/3_place.def) or the final ones that signoff/ names")
    parser.add_argument("--part-def", help="partition DEF in place of the stage's")
    parser.add_argument("--top-def", help="top DEF in place of the stage's")
    parser.add_argument("--top-config", help="the top's sign-off configuration (default signoff/acq_top.toml)")
    parser.add_argument("--part-report", help="the partition's sign-off report.json (default build/signoff/acq_part)")
    parser.add_argument("--top-report", help="the top's sign-off report.json (default build/signoff/NAME, NAME that of "
                        "the top's configuration)")
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="clocks for slack (default: ideal for placed layouts, propagated for final ones)")
    parser.add_argument("--out", default=str(BUILD / "flat"), help="output folder")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    checks = Checks("flat")

    def body():
        # Netlists and parasitics of both levels
        overrides = {"acq_part": arguments.part_def, "acq_top": arguments.top_def}
        configs = {"acq_part": None, "acq_top": arguments.top_config}
        reports = {"acq_part": arguments.part_report or report_path("acq_part"),
                   "acq_top": arguments.top_report or report_path("acq_top", arguments.top_config)}
        layouts = {level: layout_of(level, arguments.stage, overrides[level], configs[level])
                   for level in ("acq_part", "acq_top")}
        netlists = {}
        spefs = {}
        for level, layout in layouts.items():
            checks.log(f"{level}: {layout['def']}")
            netlists[level], spefs[level], origin = parasitics(level, arguments.stage, layout, out_dir, checks,
                                                               reports[level])
            checks.log(f"{level}: netlist {netlists[level]}, parasitics {origin}")

        # Slack with ideal clocks before the tree, propagated after it
        clocks = arguments.clocks or ("ideal" if arguments.stage == "place" else "propagated")
        checks.log(f"slack with {clocks} clocks; insertion and skew with propagated clocks")
        modes = signoff_config("acq_top", arguments.top_config).get("mode", [])
        if not modes:
            raise Missing(f"{arguments.top_config or 'signoff/acq_top.toml'} lists no [[mode]]")
        rows = []
        for mode in modes:
            if len(mode["sdc"]) != 1:
                raise Missing(f"mode {mode['name']} has {len(mode['sdc'])} SDC files; this script reads one")
            for corner in TIMED_CORNERS:
                session = f"{mode['name']}/{corner}"
                figures_path = out_dir / f"{mode['name']}_{corner}.tsv"
                figures_path.unlink(missing_ok=True)
                checks.log(f"{session}: timing session")
                libraries = list(layouts["acq_top"]["libs"][corner])
                environment = {
                    "OWN_MODE": mode["name"], "OWN_CORNER": corner, "OWN_TOP": "acq_top",
                    "OWN_LIBS": " ".join(str(path) for path in libraries),
                    "OWN_NETLISTS": f"{netlists['acq_part']} {netlists['acq_top']}",
                    "OWN_SPEF_TOP": str(spefs["acq_top"][corner]), "OWN_SPEF_PART": str(spefs["acq_part"][corner]),
                    "OWN_PARTITIONS": " ".join(PARTITIONS), "OWN_SDC": str(need(ROOT / mode["sdc"][0], "SDC")),
                    "OWN_CLOCKS": clocks, "OWN_FIGURES": str(figures_path),
                }
                output = run(["sta", "-no_init", "-exit", "-threads", "4", ROOT / "scripts" / "own_flat_timing.tcl"],
                             out_dir / f"{mode['name']}_{corner}.log", environment)
                if "flat: done" not in output:
                    raise Missing(f"the {session} session ended early, see {out_dir}")
                figures, arrivals, entries = read_figures(figures_path)
                for key in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "unannotated_loaded_drivers"):
                    if key not in figures:
                        raise Missing(f"no {key} from the {session} session")
                checks.check(f"{session} parasitics", figures["unannotated_loaded_drivers"] == 0,
                             f"{int(figures['unannotated_loaded_drivers'])} loaded drivers without parasitics")
                checks.check(f"{session} setup", figures["setup_wns_ns"] >= 0,
                             f"WNS {figures['setup_wns_ns']:.3f} ns, TNS {figures['setup_tns_ns']:.3f} ns")
                checks.check(f"{session} hold", figures["hold_wns_ns"] >= 0,
                             f"WNS {figures['hold_wns_ns']:.3f} ns, TNS {figures['hold_tns_ns']:.3f} ns")
                judge_clocks(checks, session, arrivals, entries)
                rows.append((session, figures))

        # Summary table
        lines = [f"{'mode/corner':14} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"]
        for session, figures in rows:
            lines.append(f"{session:14} {figures['setup_wns_ns']:10.3f} {figures['setup_tns_ns']:10.3f} "
                         f"{figures['hold_wns_ns']:10.3f} {figures['hold_tns_ns']:10.3f}")
        (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines), flush=True)

    main_guard(checks, body)


if __name__ == "__main__":
    main()
