#!/usr/bin/env python3
"""Clock wire length by layer and width, and the trunk rule, for both levels."""

import argparse
import json
from collections import defaultdict
from pathlib import Path

from own_common import BUILD, ROOT, Checks, Missing, layout_of, main_guard, need, run, signoff_config

TRUNK_LAYERS = ("Metal4", "Metal5")
PIN_ACCESS_UM = 2.0
STUB_LENGTH_UM = 3.0
VIA_PAD_UM = 0.29
DESCRIPTIONS = {"acq_part": "designs/acq_part.json", "acq_top": "design.json"}
NAMES_SHOWN = 5


def listed(names, limit=NAMES_SHOWN):
    """Names joined with commas, the first few only, with the count of the rest."""
    names = list(names)
    shown = ", ".join(str(name) for name in names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def rule_text(name, rule):
    """A non-default rule's width and spacing on the trunk layers."""
    layers = [f"{layer} {rule[layer][0]:.2f} um wide and {rule[layer][1]:.2f} um apart" if layer in rule
              else f"nothing on {layer}" for layer in TRUNK_LAYERS]
    return f"{name} with " + ", ".join(layers)


def clock_ports(level, config_path=None):
    """Clock ports that the design description of the level's sign-off configuration lists."""
    name = signoff_config(level, config_path).get("design") or DESCRIPTIONS[level]
    description = json.loads(need(ROOT / name, "design description").read_text())
    ports = [clock["port"] for clock in description.get("clocks", [])]
    if not ports:
        raise Missing(f"{name} lists no clock")
    return ports


def read_rules(path):
    """Default width and spacing of each layer, the non-default rules, and each clock net's rule."""
    layers = {}
    rules = defaultdict(dict)
    net_rules = {}
    for line in need(path, "clock rules").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "layer":
            layers[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "rule":
            rules[fields[1]][fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "net":
            net_rules[fields[1]] = fields[2]
    return layers, rules, net_rules


def read_wires(path):
    """Wire segments of every clock net."""
    lines = need(path, "clock wires").read_text().splitlines()
    header = lines[0].split("\t")
    segments = []
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        row["depth"] = int(row["depth"])
        row["width_um"] = float(row["width_um"])
        row["length_um"] = float(row["length_um"])
        row["near_pin"] = row["near_pin"] == "1"
        row["pin_distance_um"] = float(row["pin_distance_um"])
        segments.append(row)
    return segments


def write_tables(level, segments, out_dir):
    """Length by net, layer and width, and the level's summary by role, layer and width."""
    by_net = defaultdict(float)
    summary = defaultdict(lambda: [0.0, set()])
    for row in segments:
        key = (row["net"], row["clock"], row["depth"], row["role"], row["layer"], row["width_um"])
        by_net[key] += row["length_um"]
        entry = summary[(row["role"], row["layer"], row["width_um"])]
        entry[0] += row["length_um"]
        entry[1].add(row["net"])
    with open(out_dir / f"{level}_clock_wires.tsv", "w") as table:
        table.write("net\tclock\tdepth\trole\tlayer\twidth_um\tlength_um\n")
        for (net, clock, depth, role, layer, width), length in sorted(by_net.items()):
            table.write(f"{net}\t{clock}\t{depth}\t{role}\t{layer}\t{width:.3f}\t{length:.2f}\n")
    lines = [f"{level}: clock wire length by role, layer and width",
             f"  {'role':6} {'layer':10} {'width um':>9} {'length um':>11} {'nets':>6}"]
    for (role, layer, width), (length, nets) in sorted(summary.items(), key=lambda item: (item[0][0] != "trunk",
                                                                                          item[0][1], item[0][2])):
        lines.append(f"  {role:6} {layer:10} {width:9.3f} {length:11.1f} {len(nets):6d}")
    (out_dir / f"{level}_summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


def judge(checks, level, segments, layers, rules, net_rules, out_dir):
    """The trunk rule: Metal4 and Metal5 only, at double width, under a rule of double width and spacing."""
    nets = {row["net"]: row for row in segments}
    trunks = sorted(name for name, row in nets.items() if row["role"] == "trunk")
    leaves = len(nets) - len(trunks)
    # A layout without a built tree has no trunk to judge
    if not checks.check(f"{level} clock nets", trunks and leaves,
                        f"{len(nets)} clock nets, {len(trunks)} trunk and {leaves} leaf nets"):
        return
    trunk_rows = [row for row in segments if row["role"] == "trunk"]

    # Every trunk net is routed
    unrouted = sorted({row["net"] for row in trunk_rows if row["layer"] == "unrouted"})
    if not checks.check(f"{level} trunks routed", not unrouted,
                        f"{len(unrouted)} of {len(trunks)} trunk nets have no wires: {listed(unrouted)}" if unrouted
                        else f"all {len(trunks)} trunk nets have wires"):
        return

    # Sort the trunk wire off the rule
    # Off the rule means a layer other than Metal4 and Metal5, or a width under twice the layer's. The router can
    # reach a cell's pin only through a short stub on the layers below, or tapers the wire to the default width
    # beside the pin; such a stub must lie within PIN_ACCESS_UM of the pin's shapes and be no longer than
    # STUB_LENGTH_UM. Every other segment off the rule fails.
    def off_rule(row):
        return row["layer"] not in TRUNK_LAYERS or row["width_um"] < 2 * layers[row["layer"]][0] - 1e-6

    def stub(row):
        return row["near_pin"] and row["length_um"] <= STUB_LENGTH_UM + 1e-6

    # A tapered piece on Metal4 or Metal5 no longer than a via's landing pad (0.29 um) joins the via to the wide wire
    # and lies within the two, so it adds no narrow wire; it is listed as a joint, wherever it stands.
    def joint(row):
        return row["layer"] in TRUNK_LAYERS and row["length_um"] <= VIA_PAD_UM + 1e-6

    drawn = [row for row in trunk_rows if row["layer"] != "unrouted" and row["length_um"] > 0]
    off = [row for row in drawn if off_rule(row)]
    stubs = [row for row in off if stub(row)]
    joints = [row for row in off if not stub(row) and joint(row)]
    astray = [row for row in off if not stub(row) and not joint(row)]
    with open(out_dir / f"{level}_stubs.tsv", "w") as table:
        table.write("kind\tnet\tpin\tlayer\twidth_um\tlength_um\tpin_distance_um\n")
        for kind, rows in (("stub", stubs), ("joint", joints)):
            for row in sorted(rows, key=lambda row: (row["net"], row["pin"], row["layer"])):
                table.write(f"{kind}\t{row['net']}\t{row['pin']}\t{row['layer']}\t{row['width_um']:.3f}"
                            f"\t{row['length_um']:.3f}\t{row['pin_distance_um']:.3f}\n")
    stub_text = (f"{len(stubs)} pin access stubs, {sum(row['length_um'] for row in stubs):.1f} um on "
                 f"{len({row['net'] for row in stubs})} nets, longest {max(row['length_um'] for row in stubs):.2f} um"
                 if stubs else "0 pin access stubs")
    joint_text = (f"{len(joints)} joints at vias, {sum(row['length_um'] for row in joints):.2f} um" if joints
                  else "0 joints at vias")
    checks.log(f"{level}: {stub_text}; {joint_text} ({level}_stubs.tsv)")

    # No trunk segment off the rule beyond the stubs
    drawn_text = f"{len(drawn)} trunk segments ({sum(row['length_um'] for row in drawn):.1f} um)"
    if astray:
        by_layer = defaultdict(float)
        for row in astray:
            by_layer[(row["layer"], row["width_um"])] += row["length_um"]
        layers_text = ", ".join(f"{length:.1f} um of {layer} at {width:.2f} um wide"
                                for (layer, width), length in sorted(by_layer.items()))
        worst = sorted(astray, key=lambda row: -row["length_um"])[:4]
        worst_text = "; ".join(f"{row['net']} {row['length_um']:.2f} um of {row['layer']}, "
                               f"{row['pin_distance_um']:.2f} um from pin {row['pin']}" for row in worst)
        detail = (f"{len(astray)} of {drawn_text} lie off Metal4 and Metal5 at double width: "
                  f"{sum(row['length_um'] for row in astray):.1f} um, {layers_text}; longest {worst_text}")
    else:
        detail = f"0 of {drawn_text} lie off Metal4 and Metal5 at double width; allowed: {stub_text}; {joint_text}"
    checks.check(f"{level} trunk layers and width", not astray, detail)

    # Each trunk net carries a rule of double width and spacing on Metal4 and Metal5
    unruled = []
    for name in trunks:
        rule = rules.get(net_rules.get(name, "-"), {})
        if not all(layer in rule and rule[layer][0] >= 2 * layers[layer][0] - 1e-6
                   and rule[layer][1] >= 2 * layers[layer][1] - 1e-6 for layer in TRUNK_LAYERS):
            unruled.append(name)
    used = sorted({net_rules.get(name, "-") for name in trunks} - {"-"})
    rules_text = "; ".join(rule_text(name, rules.get(name, {})) for name in used) or "no rule on any trunk net"
    checks.check(f"{level} trunk rule", not unruled,
                 f"{len(unruled)} of {len(trunks)} trunk nets lack a rule of double width and spacing on Metal4 "
                 f"and Metal5: {listed(unruled)}; rules on trunk nets: {rules_text}" if unruled
                 else f"all {len(trunks)} trunk nets carry a rule of double width and spacing on Metal4 and "
                      f"Metal5: {rules_text}")

    # Note loads that are neither tree cells nor sinks
    others = sorted({row["net"] for row in segments if "other=" in row["loads"]})
    if others:
        checks.log(f"{level}: {len(others)} clock nets also reach logic other than clock pins: {listed(others)}")


def judge_spacing(checks, level, layout, segments, out_dir):
    """The rule's spacing: every trunk segment at the rule's width keeps the rule's spacing to all else.

    own_trunk_spacing.py measures, in the layout, the gap from each such segment to the nearest shape of another net
    or cell on its layer. Within PIN_ACCESS_UM of the net's own pins the router may come nearer, as it may narrow the
    wire there; such segments are listed and allowed, as the stubs are.
    """
    trunks = sorted({row["net"] for row in segments if row["role"] == "trunk"})
    nets_file = out_dir / f"{level}_trunk_nets.txt"
    nets_file.write_text("\n".join(trunks) + "\n")
    table = out_dir / f"{level}_spacing.tsv"
    environment = {
        "OWN_LEFS": " ".join(str(path) for path in layout["lefs"]), "OWN_DEF": str(layout["def"]),
        "OWN_TRUNK_LAYERS": " ".join(TRUNK_LAYERS), "OWN_TRUNK_NETS": str(nets_file),
        "OWN_PIN_ACCESS_UM": str(PIN_ACCESS_UM), "OWN_SPACING": str(table),
    }
    run(["openroad", "-python", "-exit", ROOT / "scripts" / "own_trunk_spacing.py"],
        out_dir / f"{level}_spacing.log", environment)
    lines = need(table, "trunk spacing table").read_text().splitlines()
    measured = [line for line in lines if line.startswith("# measured ")]
    if not measured:
        raise Missing(f"{table} has no count of measured segments")
    count = int(measured[0].split()[2])
    header = lines[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:] if not line.startswith("#")]
    at_pins = [row for row in rows if row["near_pin"] == "1"]
    astray = [row for row in rows if row["near_pin"] != "1"]
    checks.log(f"{level}: {count} trunk segments at the rule's width measured; {len(at_pins)} within "
               f"{PIN_ACCESS_UM} um of their pins come nearer than the rule's spacing ({level}_spacing.tsv)")
    if count == 0:
        detail = "0 trunk segments at the rule's width measured, so the spacing was not judged"
    elif astray:
        worst = sorted(astray, key=lambda row: float(row["gap_um"]))[:4]
        nearest = "; ".join(f"{row['net']} on {row['layer']}, {float(row['gap_um']):.3f} um from {row['neighbour']} "
                            f"against {float(row['rule_spacing_um']):.3f} um" for row in worst)
        detail = (f"{len(astray)} of {count} trunk segments stand nearer than the rule's spacing to another net or "
                  f"cell, nearest {nearest}")
    else:
        detail = (f"0 of {count} trunk segments stand nearer than the rule's spacing to another net or cell, "
                  f"besides {len(at_pins)} within {PIN_ACCESS_UM} um of their pins")
    checks.check(f"{level} trunk spacing", count > 0 and not astray, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("place", "final"), default="final",
                        help="placed layouts (build/flow/LEVEL/3_place.def) or the final ones that signoff/ names")
    parser.add_argument("--part-def", help="partition DEF in place of the stage's")
    parser.add_argument("--top-def", help="top DEF in place of the stage's")
    parser.add_argument("--top-config", help="the top's sign-off configuration (default signoff/acq_top.toml)")
    parser.add_argument("--out", default=str(BUILD / "trunks"), help="output folder")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    checks = Checks("trunks")

    def body():
        overrides = {"acq_part": arguments.part_def, "acq_top": arguments.top_def}
        configs = {"acq_part": None, "acq_top": arguments.top_config}
        for level in ("acq_part", "acq_top"):
            layout = layout_of(level, arguments.stage, overrides[level], configs[level])
            checks.log(f"{level}: reading the clock wires of {layout['def']}")
            environment = {
                "OWN_LEFS": " ".join(str(path) for path in layout["lefs"]), "OWN_DEF": str(layout["def"]),
                "OWN_CLOCK_PORTS": " ".join(clock_ports(level, configs[level])),
                "OWN_PIN_ACCESS_UM": str(PIN_ACCESS_UM),
                "OWN_WIRES": str(out_dir / f"{level}_segments.tsv"), "OWN_RULES": str(out_dir / f"{level}_rules.tsv"),
            }
            run(["openroad", "-python", "-exit", ROOT / "scripts" / "own_clock_wires.py"],
                out_dir / f"{level}_wires.log", environment)
            segments = read_wires(out_dir / f"{level}_segments.tsv")
            layers, rules, net_rules = read_rules(out_dir / f"{level}_rules.tsv")
            write_tables(level, segments, out_dir)
            judge(checks, level, segments, layers, rules, net_rules, out_dir)
            judge_spacing(checks, level, layout, segments, out_dir)

    main_guard(checks, body)


if __name__ == "__main__":
    main()
