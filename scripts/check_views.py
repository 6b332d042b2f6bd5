#!/usr/bin/env python3
"""Check of the hand-off views."""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

CORNERS = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
failures = []


def check(name, passed, detail):
    print(f"check views: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def read_def(path):
    """Die, pin shapes, wired layers and placed masters of a DEF, in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = lambda name: re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S).group(1)
    pins = {}
    for block in section("PINS").split(";\n"):
        name = re.search(r"- (\S+) \+ NET", block)
        if not name:
            continue
        shapes = set()
        for port in block.split("+ PORT")[1:] or [block]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                x0, y0, x1, y1 = (float(value) for value in corners)
                turn = TURNS[placed.group(3)]
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                px, py = float(placed.group(1)), float(placed.group(2))
                box = [(min(ax, bx) + px) / units - die[0], (min(ay, by) + py) / units - die[1],
                       (max(ax, bx) + px) / units - die[0], (max(ay, by) + py) / units - die[1]]
                shapes.add((layer, tuple(round(value, 3) for value in box)))
        pins[name.group(1).replace("\\", "")] = shapes
    wired = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section("NETS") + section("SPECIALNETS")))
    masters = set(re.findall(r"^\s+- \S+ (\S+)", section("COMPONENTS"), re.M))
    # Centre points of every wire, by layer, in um from the die's corner
    points = {}
    wires = section("NETS") + section("SPECIALNETS")
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+)((?: (?:TAPER|\d+ \+ SHAPE \S+))? \( [^\n]*)", wires):
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            last = (x, y)
            points.setdefault(layer, []).append((x / units - die[0], y / units - die[1]))
    return die, pins, wired, masters, points


def read_lef(path, macro):
    """Size, pin shapes, obstruction layers and obstruction boxes by layer of one macro."""
    size, pins, obstructions, boxes = None, {}, set(), {}
    inside, pin, layer, in_obs = False, None, None, False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = set()
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin:
            pins[pin].add((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif words[0] == "RECT" and in_obs:
            boxes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
            pin = None if words[1] == pin else pin
            inside = inside and words[1] != macro
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return size, pins, obstructions, boxes


def read_liberty(path):
    """Library attributes, and for each pin its direction and timing groups."""
    text = Path(path).read_text()
    library = {"name": re.search(r"library\s*\(\s*\"?([^\")]+)", text).group(1)}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"{key}\s*:\s*([-0-9.]+)", text)
        library[key] = float(found.group(1)) if found else None
    pins, stack, group = {}, [], None
    for token in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^\";]*)\"?\s*;|values\s*\(([^)]*)\)",
                             text):
        if token.group(1):
            stack.append((token.group(1), token.group(2)))
            if token.group(1) == "timing":
                group = {"values": {}}
            elif token.group(1) == "pin":
                pins.setdefault(token.group(2), {"direction": None, "timing": []})
        elif token.group(0) == "}":
            kind, name = stack.pop()
            if kind == "timing":
                pins[[entry for entry in stack if entry[0] == "pin"][-1][1]]["timing"].append(group)
        elif token.group(5) is not None and len(stack) > 1 and stack[-2][0] == "timing":
            numbers = [float(value) for value in re.findall(r"[-0-9.eE+]+", token.group(5))]
            group["values"][stack[-1][0]] = max(numbers)
        elif token.group(3) and stack:
            if stack[-1][0] == "timing":
                group[token.group(3)] = token.group(4)
            elif stack[-1][0] == "pin" and token.group(3) == "direction":
                pins[stack[-1][1]]["direction"] = token.group(4)
    return library, pins


def late_clock_to_output(pin):
    arcs = [arc for arc in pin["timing"] if arc.get("timing_type") == "rising_edge" and "sdf_cond" not in arc]
    return max((arc["values"].get("cell_rise", 0.0) for arc in arcs), default=None)


def check_level(folder, level, def_path):
    die, def_pins, wired, masters, points = read_def(def_path)

    # Outline view
    size, lef_pins, obstructions, obstruction_boxes = read_lef(folder / f"{level}.lef", level)
    check(f"{level} LEF size", size == (round(die[2] - die[0], 3), round(die[3] - die[1], 3)),
          f"{size} against the DEF's {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    misplaced = [name for name, shapes in def_pins.items() if not shapes <= lef_pins.get(name, set())]
    check(f"{level} LEF pins", not misplaced and len(lef_pins) == len(def_pins),
          f"{len(def_pins) - len(misplaced)} of {len(def_pins)} DEF pins with the same layer and shape in the LEF, "
          f"{len(lef_pins)} LEF pins" + (f"; wrong: {' '.join(misplaced[:6])}" if misplaced else ""))
    used = set(wired) | {layer for shapes in def_pins.values() for layer, box in shapes}
    if any(master.startswith("sg13g2_") for master in masters):
        used.add("Metal1")
    for master in masters & {"acq_part"}:
        used |= read_lef(folder / f"{master}.lef", master)[2]
    check(f"{level} LEF obstructions", used <= obstructions,
          f"on {' '.join(sorted(obstructions))}; used {' '.join(sorted(used))}"
          + (f"; missing {' '.join(sorted(used - obstructions))}" if used - obstructions else ""))
    # Every wire of the layout lies under its layer's obstruction
    outside = {}
    for layer, centres in points.items():
        layer_boxes = obstruction_boxes.get(layer, [])
        stray = [point for point in centres if not any(box[0] - 1e-3 <= point[0] <= box[2] + 1e-3
                                                       and box[1] - 1e-3 <= point[1] <= box[3] + 1e-3
                                                       for box in layer_boxes)]
        if stray:
            outside[layer] = stray
    check(f"{level} LEF obstructions cover the wires", points and not outside,
          f"{sum(len(centres) for centres in points.values())} wire points on {len(points)} layers"
          + "".join(f"; {len(stray)} on {layer} outside its obstruction, first at {stray[0]}"
                    for layer, stray in sorted(outside.items())))

    # Timing views
    # An input that no instance of the netlist reads has no arcs to check.
    signal = {name for name, shapes in lef_pins.items() if name not in ("VDD", "VSS")}
    plain = (folder / f"{level}.v").read_text()
    connected = set(re.findall(r"\.\w+\(([^()\s]+)\)", plain))
    unread = set()
    outputs_late = {}
    for corner, (volts, degrees) in CORNERS.items():
        path = folder / f"{level}_{corner}.lib"
        library, pins = read_liberty(path)
        check(f"{level} {corner} library", library["name"] == f"{level}_{corner}"
              and library["nom_voltage"] == volts and library["nom_temperature"] == degrees,
              f"{library['name']} at {library['nom_voltage']} V and {library['nom_temperature']} C")
        clocks = {arc.get("related_pin") for pin in pins.values() for arc in pin["timing"]} - {None}
        missing = sorted(signal - set(pins))
        bad, timed, left_out = [], 0, []
        for name in sorted(signal & set(pins)):
            kinds = {(arc.get("timing_type"), arc.get("related_pin")) for arc in pins[name]["timing"]}
            types = {kind for kind, clock in kinds}
            if name in clocks or re.fullmatch(r"rst_\w+_n", name):
                left_out.append(name)
                continue
            timed += 1
            if pins[name]["direction"] == "input" and not types and name not in connected:
                unread.add(name)
            elif pins[name]["direction"] == "input" and not {"setup_rising", "hold_rising"} <= types:
                bad.append(f"{name} ({' '.join(sorted(filter(None, types))) or 'no arcs'})")
            if pins[name]["direction"] == "output":
                late = late_clock_to_output(pins[name])
                if late is None:
                    bad.append(f"{name} (no clock-to-output)")
                outputs_late.setdefault(name, {})[corner] = late
        check(f"{level} {corner} arcs", not missing and not bad and clocks,
              f"{timed - len(bad) - len(unread)} of {timed} data pins with setup and hold or clock-to-output, "
              f"{len(unread)} inputs unread; clocks {' '.join(sorted(clocks)) or 'none'}; "
              f"{' '.join(left_out)} left out"
              + (f"; missing pins {' '.join(missing[:6])}" if missing else "")
              + (f"; wrong: {', '.join(bad[:6])}" if bad else ""))

    # Slow, typical and fast in order
    disorder = [name for name, late in outputs_late.items()
                if None in late.values() or len(late) < 3 or not late["slow"] > late["typ"] > late["fast"]]
    sample = next(iter(sorted(outputs_late)), None)
    check(f"{level} corner order", outputs_late and not disorder,
          f"clock-to-output slow > typ > fast on {len(outputs_late) - len(disorder)} of {len(outputs_late)} outputs"
          + (f" ({sample}: " + ", ".join(f"{c} {v}" for c, v in outputs_late[sample].items()) + " ns)" if sample else "")
          + (f"; out of order: {' '.join(disorder[:6])}" if disorder else ""))

    # Netlists and parasitics
    supplies = (folder / f"{level}_pg.v").read_text()
    check(f"{level} netlists", f"module {level} (" in plain and f"module {level} (" in supplies
          and not re.search(r"\binout VDD;", plain) and re.search(r"\binout VDD;", supplies),
          "module in both, supply ports only in the one with supplies")
    with open(folder / f"{level}.spef") as channel:
        head = channel.read(4000)
    check(f"{level} SPEF", f'*DESIGN "{level}"' in head and "*D_NET" in (folder / f"{level}.spef").read_text(),
          f"design {re.search(r'DESIGN (.*)', head).group(1) if 'DESIGN' in head else 'missing'}")


def check_manifest(folder):
    path = folder / "MANIFEST.csv"
    with open(path) as channel:
        rows = list(csv.DictReader(channel))
    listed = {row["file"] for row in rows}
    present = {file.name for file in folder.iterdir() if file.is_file() and file.name != "MANIFEST.csv"}
    wrong = [row["file"] for row in rows if not (folder / row["file"]).is_file()
             or hashlib.sha256((folder / row["file"]).read_bytes()).hexdigest() != row["sha256"]]
    unnamed = [row["file"] for row in rows if not row["run"] or not row["commit"]]
    check("manifest", rows and listed == present and not wrong and not unnamed,
          f"{len(rows)} files, {len(present - listed)} unlisted, {len(listed - present)} absent, "
          f"{len(wrong)} with a wrong checksum, {len(unnamed)} without run or commit")


def check_gds(folder, level, parts):
    try:
        import klayout.db
    except ImportError:
        check(f"{level} GDS", False, "the klayout module is missing")
        return
    layout = klayout.db.Layout()
    layout.read(str(folder / f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    empty = [name for name in parts if not layout.has_cell(name) or layout.cell(name).bbox().empty()]
    check(f"{level} GDS", tops == [level] and not empty,
          f"top cell {' '.join(tops)}" + (f", merged {' '.join(parts)}" if parts else "")
          + (f"; empty or missing {' '.join(empty)}" if empty else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=PATH of the final DEF")
    options = parser.parse_args()
    folder = Path(options.folder)
    levels = dict(entry.split("=", 1) for entry in options.defs)
    if not levels:
        sys.exit("check views: name each level's DEF with --def LEVEL=PATH")
    for level, def_path in levels.items():
        try:
            check_level(folder, level, def_path)
            check_gds(folder, level, ["acq_part"] if level == "acq_top" else [])
        except (OSError, AttributeError, KeyError, ValueError) as error:
            check(f"{level} views", False, f"could not be read: {error}")
    try:
        check_manifest(folder)
    except (OSError, KeyError) as error:
        check("manifest", False, f"could not be read: {error}")
    print(f"check views: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
