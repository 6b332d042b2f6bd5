#!/usr/bin/env python3
"""Parasitics of chosen nets: the flow's methods against sign-off's SPEF."""

import argparse
import heapq
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_common import KIT, PLATFORM_DIR, ROOT, Missing, need, run  # noqa: E402

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
METHODS = ["placement", "global_routing", "global_routing_lef_cuts", "extract_platform_cuts", "extract_lef_cuts"]
OPENRCX_METHODS = ["extract_platform_cuts", "extract_lef_cuts"]


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted=None):
    """Total capacitance (pF), summed resistance and driver-to-farthest-load resistance (ohm) of each net."""
    names = {}
    c_scale = 1.0
    r_scale = 1.0
    found = {}
    net = None
    section = None
    with open(need(path, "SPEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif head == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(words) == 2 and head[1:].isdigit():
                names[head] = unescape(words[1])
            elif head == "*D_NET":
                name = names.get(words[1], unescape(words[1]))
                net = {"name": name, "c": float(words[2]) * c_scale, "res": [], "pins": [], "driver": None} \
                    if wanted is None or name in wanted else None
                section = "net"
            elif net is None:
                continue
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                found[net["name"]] = resistances(net)
                net = None
            elif section == "*CONN" and head in ("*I", "*P"):
                pin = words[1]
                net["pins"].append(pin)
                if words[2] in ("O", "B") and net["driver"] is None:
                    net["driver"] = pin
            elif section == "*RES":
                net["res"].append((words[1], words[2], float(words[3]) * r_scale))
    return found


def resistances(net):
    graph = {}
    for one, other, ohms in net["res"]:
        graph.setdefault(one, []).append((other, ohms))
        graph.setdefault(other, []).append((one, ohms))
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, float("inf")):
            continue
        for neighbour, ohms in graph.get(node, []):
            if here + ohms < distance.get(neighbour, float("inf")):
                distance[neighbour] = here + ohms
                heapq.heappush(queue, (here + ohms, neighbour))
    loads = [distance.get(pin, 0.0) for pin in net["pins"] if pin != net["driver"]]
    return {"c": net["c"], "r_sum": sum(ohms for _, _, ohms in net["res"]), "r_path": max(loads, default=0.0)}


def layer_values():
    """Rules' wire resistance (ohm/um) by routing layer, and cut resistances of the LEF and of the platform script."""
    lef = need(PLATFORM_DIR / "lef" / "sg13g2_tech.lef", "technology LEF").read_text()
    routing = re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING", lef, re.M)
    cuts = dict(re.findall(r"^LAYER (\S+)\s+TYPE\s+CUT\s*;.*?^\s+RESISTANCE ([0-9.]+)", lef, re.M | re.S))
    rules = need(PLATFORM_DIR / "rcx_patterns.rules", "extraction rules").read_text()
    wire = {routing[int(index) - 1]: float(value) * 1000.0 for index, value in
            re.findall(r"^Metal (\d+) RESOVER 0\nDIST count \d+ width \S+\n\S+ \S+ \S+ (\S+)", rules, re.M)}
    script = need(PLATFORM_DIR / "setRC.tcl", "platform RC script").read_text()
    platform = {via: float(value) * 1000.0 for via, value in
                re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", script)}
    if len(wire) != len(routing) or not cuts or not platform:
        raise Missing("layer values not found in the LEF, the rules or the platform RC script")
    return wire, {name: float(ohms) for name, ohms in cuts.items()}, platform


def by_hand(def_path, nets):
    """Routed length by layer and via count by cut layer of each net, from the DEF's wires."""
    text = need(def_path, "routed DEF").read_text()
    generated = {name: (cut, int(rows) * int(columns)) for name, cut, rows, columns in
                 re.findall(r"- (\S+) .*?\+ LAYERS \S+ (\S+) \S+ .*?\+ ROWCOL (\d+) (\d+)", text)}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for block in body.split("\n    - ")[1:]:
        name = unescape(block.split()[0])
        if name not in nets:
            continue
        lengths = Counter()
        vias = Counter()
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = statement.split()[0]
            shape, _, _ = statement.partition("RECT")
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", shape)
            x = y = None
            path = []
            for one, other in points:
                x = x if one == "*" else int(one)
                y = y if other == "*" else int(other)
                path.append((x, y))
            if "RECT" not in statement:
                for (x1, y1), (x2, y2) in zip(path, path[1:]):
                    lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
            tail = statement.rsplit(")", 1)[-1].split()
            if tail and tail[0] not in (";",) and not tail[0].startswith("+"):
                cut = re.match(r"(TopVia\d|Via\d)", tail[0])
                if tail[0] not in generated and not cut:
                    raise Missing(f"via {tail[0]} of net {name} not understood")
                cut, count = generated.get(tail[0], (cut and cut.group(1), 1))
                vias[(cut, count)] += 1
        found[name] = (lengths, vias)
    for net in nets:
        if net not in found:
            raise Missing(f"net {net} not in {def_path}")
    return found


def spread(reference, figures, nets):
    """Median and 5th and 95th percentiles of sign-off's resistance and capacitance over a method's."""
    words = []
    for key, what in (("r_path", "resistance"), ("c", "capacitance")):
        ratios = sorted(reference[net][key] / figures[net][key] for net in nets
                        if net in figures and figures[net][key] > 0 and reference[net][key] > 0)
        if not ratios:
            raise Missing(f"no net with a {what} to compare")
        pick = lambda share: ratios[min(len(ratios) - 1, int(share * len(ratios)))]
        words.append(f"{what} {pick(0.5):.2f} ({pick(0.05):.2f} to {pick(0.95):.2f}, {len(ratios)} nets)")
    return ", ".join(words)


def measure(tool, out, nets, methods, environment):
    """Run the comparison script in one tool and read back each method's SPEF."""
    out.mkdir(parents=True, exist_ok=True)
    (out / "nets.txt").write_text("\n".join(nets) + "\n")
    environment.update({
        "COMPARE_NETS": str(out / "nets.txt"),
        "COMPARE_OUT": str(out),
        "COMPARE_METHODS": " ".join(methods),
        "COMPARE_PLATFORM_DIR": str(PLATFORM_DIR),
        "COMPARE_FLOW_DIR": str(ROOT / "flow"),
        "COMPARE_TECH_LEF": str(need(PLATFORM_DIR / "lef" / "sg13g2_tech.lef", "technology LEF")),
        "COMPARE_RULES": str(need(PLATFORM_DIR / "rcx_patterns.rules", "extraction rules")),
    })
    print(f"compare: {Path(tool).name} on {environment.get('COMPARE_ODB')}", flush=True)
    output = run([tool, "-exit", "-no_init", "-threads", "4", ROOT / "scripts" / "parasitics_compare.tcl"],
                 out / "compare.log", environment)
    for line in output.splitlines():
        if line.startswith("compare: cuts"):
            print(line, flush=True)
    figures = {}
    for method in methods:
        figures[method] = read_spef(out / f"{method}.spef")
        print(f"compare: read {method}, {len(figures[method])} nets", flush=True)
    return figures


def geometry_of(out, nets):
    """Pins, pin extent, routed length and guide length of each net, from the tool's reports."""
    routed = {}
    guides = {}
    for line in need(out / "lengths.txt", "wire length report").read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 3:
            (routed if words[0] == "drt:" else guides)[unescape(words[1])] = float(words[2])
    extents = {}
    for line in need(out / "extents.txt", "pin extents").read_text().splitlines():
        name, pins, extent = line.rsplit(" ", 2)
        extents[unescape(name)] = (int(pins), float(extent))
    return {net: (extents[net][0], extents[net][1], routed.get(net, 0.0), guides.get(net, 0.0)) for net in nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="the top's results folder with 6_final.odb")
    parser.add_argument("--views", required=True, help="the partition's abstract folder (acq_part_typ.lib)")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the top (layout/, parasitics/)")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "parasitics"))
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    tool = os.environ.get("OPENROAD_EXE")
    if not tool:
        raise Missing("OPENROAD_EXE is not set; make exports it from tools/tools.mk")
    libraries = [need(PLATFORM_DIR / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty"),
                 need(KIT / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib", "SRAM Liberty"),
                 need(Path(args.views) / "acq_part_typ.lib", "partition Liberty")]
    out = Path(args.out)
    signoff = Path(args.signoff)

    # Measure in the flow's tool on its own database, and in OpenROAD on sign-off's
    environment = {"COMPARE_LIBS": " ".join(map(str, libraries)),
                   "COMPARE_ODB": str(need(Path(args.layout) / "6_final.odb", "routed database"))}
    flow = measure(tool, out / "flow", args.nets, METHODS, environment)
    environment["COMPARE_ODB"] = str(need(signoff / "layout" / "final.odb", "sign-off's database"))
    openrcx = measure("openroad", out / "openroad", args.nets, OPENRCX_METHODS, environment)
    reference = read_spef(signoff / "parasitics" / "typ_1p20V_25C.spef")
    print(f"compare: read sign-off's typical SPEF, {len(reference)} nets", flush=True)
    geometry = geometry_of(out / "flow", args.nets)

    # Every net must be in every file
    sources = {f"flow {m}": figures for m, figures in flow.items()}
    sources.update({f"openroad {m}": figures for m, figures in openrcx.items()})
    sources["sign-off"] = reference
    for label, figures in sources.items():
        for net in args.nets:
            if net not in figures:
                raise Missing(f"net {net} not in the {label} parasitics")

    # Table: resistance from the driver to the farthest load, and total capacitance
    header = " ".join(f"{label.replace(' ', '/')}_ohm_fF" for label in sources)
    print(f"net pins extent_um routed_um guide_um {header}")
    for net in args.nets:
        pins, extent, routed, guide = geometry[net]
        cells = " ".join(f"{figures[net]['r_path']:.0f}/{figures[net]['c'] * 1e3:.1f}"
                         for figures in sources.values())
        print(f"{net} {pins} {extent:.0f} {routed:.0f} {guide:.0f} {cells}")
    print("ratio of sign-off's figure to each method's: median (5th to 95th percentile)")
    for label, figures in sources.items():
        print(f"  {label}: chosen nets {spread(reference, figures, args.nets)}; all nets"
              f" {spread(reference, figures, reference)}")

    # Resistance by hand: the rules' wire resistance plus each via at the LEF's and at the platform's value
    print("by hand: wire um by layer, vias by cut layer, resistance summed ohm (rules' wires with the LEF's /"
          " the platform's cuts), against the summed resistance of sign-off and of the flow's final extraction")
    wire, lef_cuts, platform_cuts = layer_values()
    routes = by_hand(Path(args.layout) / "6_final.def", set(args.nets))
    for net in args.nets:
        routed, vias = routes[net]
        wire_ohms = sum(length * wire[layer] for layer, length in routed.items())
        with_lef = wire_ohms + sum(number * lef_cuts[cut] / count for (cut, count), number in vias.items())
        with_platform = wire_ohms + sum(number * platform_cuts[cut] / count for (cut, count), number in vias.items())
        layers = ",".join(f"{layer}:{length:.0f}" for layer, length in sorted(routed.items()))
        cuts = ",".join(f"{cut}:{number}" + (f"x{count}" if count > 1 else "")
                        for (cut, count), number in sorted(vias.items()))
        print(f"{net} {layers} {cuts} wire {wire_ohms:.0f} total {with_lef:.0f}/{with_platform:.0f}"
              f" sign-off {reference[net]['r_sum']:.0f} flow final {flow['extract_platform_cuts'][net]['r_sum']:.0f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Missing as fault:
        print(f"FAIL parasitics: {fault}", flush=True)
        sys.exit(1)
