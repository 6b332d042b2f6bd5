#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
HALO_UM = 2.0
CHANNEL_UM = 40.0

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_settings(level):
    """Exported variables of the level's flow settings, with $(NAME) of earlier ones expanded."""
    values = {"PROJECT_ROOT": str(ROOT)}
    for path in (ROOT / "flow" / "common.mk", ROOT / "flow" / level / "config.mk"):
        for line in path.read_text().splitlines():
            found = re.match(r"export\s+(\w+)\s*:?=\s*(.*)$", line)
            if found:
                values[found.group(1)] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), found.group(2))
    return values


def read_lef(path, sizes, pins):
    """Macro sizes, and for blocks the centres of their signal pins."""
    macro = None
    pin = None
    use = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = []
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "RECT" and pin and use == "SIGNAL":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[macro].append(((x0 + x1) / 2, (y0 + y1) / 2))
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "regions": {}, "groups": {}, "stripes": [], "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                     if b[1] > a[1])
    design["core"] = [min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height]
    section = lambda name: re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S).group(1)
    for name, master, status, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+) ;",
            section("COMPONENTS"), re.M):
        design["components"][name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    for block in section("PINS").split(";\n"):
        name = re.search(r"- (\S+) \+ NET", block)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        use = re.search(r"\+ USE (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        design["pins"][name.group(1)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers, "use": use.group(1) if use else "SIGNAL",
            "x": float(placed.group(1)) / units if placed else None, "y": float(placed.group(2)) / units if placed else None}
    if re.search(r"^BLOCKAGES", text, re.M):
        for soft, partial, x0, y0, x1, y1 in re.findall(
                r"- PLACEMENT( \+ SOFT)?(?: \+ PARTIAL (\S+))? RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                section("BLOCKAGES")):
            design["blockages"].append((0.0 if soft else float(partial) if partial else 100.0,
                                        [float(v) / units for v in (x0, y0, x1, y1)]))
    if re.search(r"^REGIONS", text, re.M):
        for name, x0, y0, x1, y1 in re.findall(r"- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section("REGIONS")):
            design["regions"][name] = [float(v) / units for v in (x0, y0, x1, y1)]
    if re.search(r"^GROUPS", text, re.M):
        for block in section("GROUPS").split(";"):
            words = block.split()
            if len(words) > 2 and words[0] == "-":
                members = words[2:words.index("+")] if "+" in words else words[2:]
                design["groups"][words[1]] = [word.replace("\\", "") for word in members]
    for net, body in re.findall(r"^\s+- (VDD|VSS) (.*?);\n", section("SPECIALNETS"), re.M | re.S):
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            design["stripes"].append((net, layer, float(width) / units,
                                      [float(v) / units for v in (x0, y0, x1, y1)]))
    for name, body in re.findall(r"^\s+- (\S+) (.*?);\n", section("NETS"), re.M | re.S):
        design["nets"][name.replace("\\", "")] = [(cell.replace("\\", ""), pin)
                                                  for cell, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return design


def placed_box(component, sizes):
    master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def pin_side(component, sizes, pins):
    """Edge of the placed box that holds the macro's signal pins."""
    master, status, x, y, orient = component
    width, height = sizes[master]
    turns = {"N": lambda px, py: (px, py), "S": lambda px, py: (width - px, height - py),
             "W": lambda px, py: (height - py, px), "E": lambda px, py: (py, width - px),
             "FN": lambda px, py: (width - px, py), "FS": lambda px, py: (px, height - py)}
    if orient not in turns:
        return f"unknown for {orient}"
    placed_width, placed_height = (height, width) if orient in ("W", "E") else (width, height)
    points = [turns[orient](px, py) for px, py in pins[master]]
    mean_x = sum(point[0] for point in points) / len(points) / placed_width - 0.5
    mean_y = sum(point[1] for point in points) / len(points) / placed_height - 0.5
    if abs(mean_x) > abs(mean_y):
        return "east" if mean_x > 0 else "west"
    return "north" if mean_y > 0 else "south"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def grown(box, amount):
    return [box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount]


def channel_box(box, side, depth):
    return {"south": [box[0], box[1] - depth, box[2], box[1]], "north": [box[0], box[3], box[2], box[3] + depth],
            "east": [box[2], box[1], box[2] + depth, box[3]], "west": [box[0] - depth, box[1], box[0], box[3]]}[side]


def edge_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get)


def bus_order(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def check_common(level, settings, design, sizes, pins, macros, cells):
    die, core = design["die"], design["core"]

    # Routing layers
    top_layer = "TopMetal1" if level == "acq_part" else "TopMetal2"
    bottom, ceiling = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check("routing layers", bottom == "Metal2" and ceiling == top_layer,
          f"signals on {bottom} to {ceiling}, allowed Metal1 to {top_layer}")
    allowed = LAYERS[LAYERS.index("Metal2"):LAYERS.index(top_layer) + 1]
    wrong = [name for name, pin in design["pins"].items()
             if pin["use"] == "SIGNAL" and any(layer not in allowed for layer in pin["layers"])]
    check("pin layers", not wrong, f"{len(wrong)} signal pins off {allowed[0]} to {allowed[-1]} {wrong[:4]}")
    supply = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    check("supply pins", supply == {top_layer}, f"supply pins on {sorted(supply)}, expected {top_layer}")

    # Macros placed and fixed inside the core
    loose = [name for name, component in macros.items() if component[1] not in ("FIXED", "FIRM")]
    outside = [name for name, component in macros.items()
               if not (core[0] - 1e-3 <= placed_box(component, sizes)[0] and placed_box(component, sizes)[2] <= core[2] + 1e-3
                       and core[1] - 1e-3 <= placed_box(component, sizes)[1] and placed_box(component, sizes)[3] <= core[3] + 1e-3)]
    check("macros fixed", not loose, f"{len(macros)} macros, {len(loose)} not fixed {loose[:3]}")
    check("macros in core", not outside, f"{len(outside)} outside the core {outside[:3]}")

    # Keep-outs: no cell in a macro's halo, no macro in a pin channel, each channel under a density limit
    boxes = {name: placed_box(component, sizes) for name, component in macros.items()}
    intruders = []
    cell_boxes = [(name, placed_box(component, sizes)) for name, component in cells.items()]
    for name, box in boxes.items():
        halo = grown(box, HALO_UM)
        intruders += [cell for cell, cell_box in cell_boxes if overlaps(halo, cell_box)]
    check("macro halos", not intruders, f"{len(intruders)} cells within {HALO_UM} um of a macro {intruders[:3]}")
    for name, component in macros.items():
        if not component[0].startswith("RM_IHPSG13"):
            continue
        side = pin_side(component, sizes, pins)
        channel = channel_box(boxes[name], side, CHANNEL_UM - HALO_UM)
        blocked = [other for other, box in boxes.items() if other != name and overlaps(grown(channel, -0.01), box)]
        fences = [region for region, box in design["regions"].items() if overlaps(grown(channel, -1.0), box)]
        members = [m for region in fences for m in design["groups"].get(region, [])
                   if m in cells and overlaps(grown(design["regions"][region], 0.01), placed_box(cells[m], sizes))]
        check(f"pin channel {name}", not blocked and fences and members
              and core[1] - 1e-3 <= channel[1] and channel[3] <= core[3] + 1e-3,
              f"{CHANNEL_UM:.0f} um on the {side} side, macros in it {blocked}, fenced {fences}, {len(members)} cells at the pins")


def check_utilization(level, settings, design, sizes, macros, cells, build):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values())
    placed = 100 * (cell_area + macro_area) / core_area
    density = 100 * cell_area / (core_area - macro_area)
    netlist = build / "synth" / f"{level}.v"
    start_area = macro_area
    for master in re.findall(r"^\s+(sg13g2_\w+) ", netlist.read_text(), re.M):
        start_area += sizes[master][0] * sizes[master][1]
    start = 100 * start_area / core_area
    if level == "acq_part":
        check("starting utilization", 50.0 <= start <= 54.0, f"{start:.1f}% of the core after synthesis, target 52%")
    else:
        check("starting utilization", start <= 85.0, f"{start:.1f}% of the core after synthesis, macros included")
    check("placed density", density <= 70.0,
          f"cells fill {density:.1f}% of the core beside the macros ({placed:.1f}% of the core with them), at most 70%")


def ports_behind(design, macro):
    """Ports that reach a macro's inputs through at most three registers or buffers."""
    outputs = ("X", "Y", "Q", "Q_N")
    driver_of, net_of = {}, {}
    for net, connections in design["nets"].items():
        for cell, pin in connections:
            net_of[(cell, pin)] = net
            if cell == "PIN" or pin in outputs:
                driver_of[net] = (cell, pin)
    frontier = {net for (cell, pin), net in net_of.items() if cell == macro and "DOUT" not in pin}
    found = set()
    for depth in range(4):
        following = set()
        for net in frontier:
            cell, pin = driver_of.get(net, (None, None))
            if cell == "PIN":
                found.add(re.sub(r"\[\d+\]$", "", pin))
            elif cell in design["components"]:
                master = design["components"][cell][0]
                source = "D" if master.startswith("sg13g2_sdf") else "A" if master.startswith("sg13g2_buf") else None
                if source and (cell, source) in net_of:
                    following.add(net_of[(cell, source)])
        frontier = following
    return found


def check_partition(settings, design, sizes, pins, macros):
    die, core = design["die"], design["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline", abs(width - 1300) / 1300 < 0.06 and abs(height - 1080) / 1080 < 0.06,
          f"{width:.1f} x {height:.1f} um, within 6% of the planned 1,300 x 1,080")
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    sides = {edge_of(pin, die) for pin in signal.values()}
    low = min(pin["y"] for pin in signal.values())
    check("pin side", sides == {"east"} and low > (die[1] + die[3]) / 2,
          f"{len(signal)} pins on {sorted(sides)}, lowest at y = {low:.1f} um, north half from {(die[1] + die[3]) / 2:.1f}")
    srams = {name: c for name, c in macros.items() if c[0].startswith("RM_IHPSG13_2P")}
    flush = [name for name, c in srams.items() if abs(placed_box(c, sizes)[0] - core[0]) > 0.5]
    check("SRAM column", len(srams) == 3 and not flush, f"{len(srams)} SRAMs, {len(flush)} not on the west edge")
    mean = (sum(p["x"] for p in signal.values()) / len(signal), sum(p["y"] for p in signal.values()) / len(signal))
    distance = {name: min(abs(mean[1] - placed_box(c, sizes)[1]), abs(mean[1] - placed_box(c, sizes)[3]))
                for name, c in srams.items()}
    nearest = min(distance, key=distance.get)
    ports = settings.get("SEGMENT_BUFFER_PORTS", "ss_data")
    written = [name for name in srams if ports in ports_behind(design, name)]
    check("segment buffer nearest the pins", written == [nearest],
          f"nearest SRAM is {nearest}, written from {ports}: {written}")
    facing = {name: pin_side(c, sizes, pins) for name, c in srams.items()}
    check("segment buffer pins face the logic", facing[nearest] == "north", f"its pins face {facing[nearest]}")


def check_top(settings, design, sizes, pins, macros):
    die, core = design["die"], design["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline", 1.55 <= width / height <= 1.65, f"{width:.1f} x {height:.1f} um, {width / height:.3f}:1")
    parts = {name: c for name, c in macros.items() if c[0] == "acq_part"}
    expected = {"nw": "MX", "ne": "R180", "sw": "R0", "se": "MY"}
    for name, component in sorted(parts.items()):
        corner = name.rsplit("_", 1)[-1]
        orientation = ORIENTATIONS.get(component[4], component[4])
        side = pin_side(component, sizes, pins)
        toward = "east" if corner in ("nw", "sw") else "west"
        box = placed_box(component, sizes)
        points = [p for p in pins["acq_part"]]
        check(f"partition {name}", orientation == expected.get(corner) and side == toward,
              f"{orientation} (expected {expected.get(corner)}), pins face {side}")
    boxes = {name[-2:]: placed_box(c, sizes) for name, c in parts.items()}
    spine = [boxes["sw"][2], core[1], boxes["se"][0], core[3]]
    channels = [boxes["nw"][1] - boxes["sw"][3], boxes["ne"][1] - boxes["se"][3]]
    check("channels", all(0 < c <= 30.0 for c in channels), f"{channels[0]:.2f} and {channels[1]:.2f} um, at most 30")
    for side, x0, x1 in (("west", core[0], boxes["sw"][2]), ("east", boxes["se"][0], core[2])):
        channel = [x0, boxes["sw"][3], x1, boxes["nw"][1]]
        soft = any(density == 0.0 and overlaps(grown(channel, -1.0), box) for density, box in design["blockages"])
        check(f"{side} channel keep-out", soft, f"soft blockage over the channel {'present' if soft else 'missing'}")
    low, high = boxes["sw"][3], boxes["nw"][1]
    for net in ("VDD", "VSS"):
        inside = [s for s in design["stripes"] if s[0] == net and s[1] == "TopMetal2"
                  and low <= s[3][1] - s[2] / 2 and s[3][3] + s[2] / 2 <= high]
        check(f"channel strap {net}", len(inside) >= 1, f"{len(inside)} TopMetal2 straps between y = {low:.1f} and {high:.1f}")
    srams = {name: c for name, c in macros.items() if c[0].startswith("RM_IHPSG13_1P")}
    corridor = [spine[2] - float(settings.get("CORRIDOR_WIDTH", 75)), spine[1], spine[2], spine[3]]
    middle = (die[1] + die[3]) / 2
    others = [placed_box(c, sizes) for c in macros.values()]
    for name, component in sorted(srams.items()):
        box = placed_box(component, sizes)
        side = pin_side(component, sizes, pins)
        channel = channel_box(box, side, CHANNEL_UM) if side in ("east", "west") else None
        shut = [other for other in others if other != box and channel and overlaps(channel, other)]
        below = [other for other in others if channel and overlaps([channel[0], box[1] - CHANNEL_UM, channel[2], box[1]], other)]
        check(f"snapshot SRAM {name}",
              box[0] >= spine[0] and box[2] <= corridor[0] and box[1] >= middle and channel is not None
              and not shut and not below,
              f"at ({box[0]:.1f}, {box[1]:.1f}), pins face {side}, {len(shut) + len(below)} macros in or below its "
              f"{CHANNEL_UM:.0f} um pin channel, corridor from x = {corridor[0]:.1f}")

    # Pass-through pins and stages
    pass_in = sorted((n for n in design["pins"] if n.startswith("pt_in_data[")), key=bus_order) + ["pt_in_valid"]
    pass_out = sorted((n for n in design["pins"] if n.startswith("pt_out_data[")), key=bus_order) + ["pt_out_valid"]
    third = width / 3
    pins_of = design["pins"]
    check("pass-through sides", all(edge_of(pins_of[n], die) == "north" for n in pass_in)
          and all(edge_of(pins_of[n], die) == "south" for n in pass_out),
          f"{len(pass_in)} in on the north edge, {len(pass_out)} out on the south")
    check("pass-through middle third", all(die[0] + third <= pins_of[n]["x"] <= die[2] - third for n in pass_in + pass_out),
          f"x from {min(pins_of[n]['x'] for n in pass_in):.1f} to {max(pins_of[n]['x'] for n in pass_in):.1f} um")
    check("pass-through order", [pins_of[n]["x"] for n in pass_in] == [pins_of[n]["x"] for n in pass_out]
          and [pins_of[n]["x"] for n in pass_in] == sorted(pins_of[n]["x"] for n in pass_in),
          "equal x at north and south, bit 0 westmost")
    for stage, centre in (("pass_stage1", die[3] - height / 3), ("pass_stage2", die[1] + height / 3)):
        region = design["regions"].get(stage)
        members = design["groups"].get(stage, [])
        placed = [m for m in members if m in design["components"]
                  and overlaps(grown(region, 0.01), placed_box(design["components"][m], sizes))] if region else []
        check(f"{stage} region", region is not None and abs((region[1] + region[3]) / 2 - centre) < 0.05 * height
              and len(members) >= 97 and len(placed) == len(members),
              f"{len(members)} members, {len(placed)} inside, centre {((region[1] + region[3]) / 2) if region else 0:.1f} um "
              f"against {centre:.1f}")

    # Stream, clocks and resets west, reports east, scan on the spine's south edge
    groups = [("west", ("fe_", "clk_", "rst_")), ("east", ("rpt_",))]
    for side, prefixes in groups:
        names = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL" and n.startswith(prefixes)]
        ok = all(edge_of(pins_of[n], die) == side and low <= pins_of[n]["y"] <= high for n in names)
        check(f"{side} pins", ok and names, f"{len(names)} pins at the {side} channel mouth, y {low:.1f} to {high:.1f}")
    scan = [n for n in design["pins"] if n.startswith(("scan_", "test_mode"))]
    ok = all(edge_of(pins_of[n], die) == "south" and spine[0] <= pins_of[n]["x"] <= spine[2] for n in scan)
    check("scan pins", ok and scan, f"{len(scan)} pins on the spine's south edge")


def trace_chains(design, ports):
    """Follow each chain in the placed netlist, from scan_in through SCD pins and buffers to scan_out."""
    net_of, loads, driver_of = {}, {}, {}
    for net, connections in design["nets"].items():
        for cell, pin in connections:
            net_of[(cell, pin)] = net
            inward = cell == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT"
            if inward or (cell != "PIN" and pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")):
                driver_of[net] = (cell, pin)
            else:
                loads.setdefault(net, []).append((cell, pin))
    master = lambda cell: design["components"][cell][0] if cell in design["components"] else ""

    def clock_of(cell, pin):
        net = net_of.get((cell, pin))
        for depth in range(32):
            source, source_pin = driver_of.get(net, (None, None))
            if source is None:
                return "none"
            if source == "PIN":
                return source_pin
            follow = "CLK" if (source, "CLK") in net_of else "A"
            net = net_of.get((source, follow))
        return "none"

    def next_stop(net, port):
        """The next scan cell or the scan_out port behind a net, through buffers."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for cell, pin in loads.get(current, []):
                if cell == "PIN" and pin == f"scan_out[{port}]":
                    found.append(("out", cell))
                elif pin == "SCD" or (pin == "D" and master(cell).startswith("sg13g2_dllr")):
                    found.append(("cell", cell))
                elif master(cell).startswith("sg13g2_buf") and pin == "A":
                    pending.append(net_of.get((cell, "X")))
        return found

    chains = {}
    for port in ports:
        cells = []
        net = net_of.get(("PIN", f"scan_in[{port}]"))
        stops = next_stop(net, port) if net else []
        while len(stops) == 1 and stops[0][0] == "cell" and len(cells) < 100000:
            cell = stops[0][1]
            latch = master(cell).startswith("sg13g2_dllr")
            cells.append((cell, "lockup" if latch else clock_of(cell, "CLK")))
            stops = next_stop(net_of.get((cell, "Q")), port)
        chains[port] = (cells, stops)
    return chains


def check_chains(level, settings, design):
    limit = int(settings["SCAN_MAX_FLOPS"])
    ports = settings["SCAN_CHAIN_PORTS"].split()
    traced = trace_chains(design, ports)
    broken = [port for port, (cells, stops) in traced.items() if not cells or stops != [("out", "PIN")]]
    check("chains reach scan_out", not broken, f"{len(ports)} chains traced from scan_in, broken: {broken}")
    chains = {port: cells for port, (cells, stops) in traced.items()}
    lengths = {name: sum(1 for cell, kind in cells if kind != "lockup") for name, cells in chains.items()}
    check("chain length", all(0 < n <= limit for n in lengths.values()), f"lengths {lengths}, at most {limit}")
    scan_flops = {name for name, c in design["components"].items() if re.match(r"sg13g2_sdf", c[0])}
    chained = [cell for cells in chains.values() for cell, kind in cells if kind != "lockup"]
    check("every scan flip-flop chained", set(chained) == scan_flops and len(chained) == len(set(chained)),
          f"{len(scan_flops)} scan flip-flops, {len(chained)} in chains, {len(set(chained))} distinct")

    # No chain ends on a synchronizer's first stage
    # Any flip-flop whose output feeds only the data pin of one other flip-flop counts as such a stage, as the
    # stitcher keeps every pair of that kind together.
    loads = {}
    for net, connections in design["nets"].items():
        for driver in [cell for cell, pin in connections if pin in ("Q", "Q_N") and cell in scan_flops]:
            loads.setdefault(driver, []).extend((cell, pin) for cell, pin in connections if pin not in ("Q", "Q_N"))
    ends = []
    for name, cells in chains.items():
        if not cells:
            continue
        last = cells[-1][0]
        functional = [(cell, pin) for cell, pin in loads.get(last, [])
                      if pin != "SCD" and not design["components"].get(cell, ("",))[0].startswith("sg13g2_buf")]
        if len(functional) == 1 and functional[0][1] == "D" and functional[0][0] in scan_flops:
            ends.append(last)
    check("chain ends", not ends, f"{len(ends)} chains end on a first stage {ends}")

    # Clock order and lockup latches
    head = settings.get("SCAN_HEAD_CLOCK", "")
    faults = []
    for name, cells in chains.items():
        previous = None
        for index, (cell, kind) in enumerate(cells):
            if kind == "lockup":
                continue
            if previous is not None and kind != previous and cells[index - 1][1] != "lockup":
                faults.append(f"chain {name} changes clock at {cell} without a lockup latch")
            previous = kind
    if head:
        first = chains[ports[0]]
        head_count = sum(1 for cell, kind in first if kind == head)
        all_head = sum(1 for cells in chains.values() for cell, kind in cells if kind == head)
        leading = all(kind == head for cell, kind in first[:head_count])
        if not (leading and head_count == all_head and head_count > 0):
            faults.append(f"chain {ports[0]} does not start with all {all_head} {head} flip-flops")
    clocks = sorted({kind for cells in chains.values() for cell, kind in cells if kind != "lockup"})
    check("chain clocks", not faults, f"{faults[:3] if faults else 'clocks ' + ', '.join(clocks) + ', a lockup latch at each change'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["acq_part", "acq_top"])
    parser.add_argument("build", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path)
    options = parser.parse_args()
    settings = read_settings(options.level)
    def_path = options.def_path or options.build / "3_place.def"
    print(f"check_floorplan: {options.level} from {def_path}", flush=True)

    sizes, pins = {}, {}
    read_lef(PLATFORM / "lef" / "sg13g2_stdcell.lef", sizes, pins)
    for lef in sorted(SRAM_LEF.glob("RM_IHPSG13_*.lef")):
        read_lef(lef, sizes, pins)
    if options.level == "acq_top":
        read_lef(ROOT / "build" / "flow" / "acq_part" / "abstract" / "acq_part.lef", sizes, pins)
    design = read_def(def_path)
    macros = {name: c for name, c in design["components"].items() if pins.get(c[0]) and sizes[c[0]][1] > 50}
    fill = re.compile(r"sg13g2_(fill|decap)")
    cells = {name: c for name, c in design["components"].items() if name not in macros and not fill.match(c[0])}
    print(f"check_floorplan: {len(cells)} cells, {len(macros)} macros, {len(design['pins'])} pins", flush=True)

    check_common(options.level, settings, design, sizes, pins, macros, cells)
    check_utilization(options.level, settings, design, sizes, macros, cells, options.build)
    if options.level == "acq_part":
        check_partition(settings, design, sizes, pins, macros)
    else:
        check_top(settings, design, sizes, pins, macros)
    check_chains(options.level, settings, design)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
