#!/usr/bin/env python3
"""Outline, pin, macro and power grid table of one level."""

import argparse
import csv
import hashlib
import io
import re
from decimal import Decimal
from pathlib import Path

GENERATOR = "scripts/pin_table.py"
KINDS = ("outline", "die", "pin", "macro", "grid")
# Standard cells of the kit carry this prefix; every other master in COMPONENTS is a macro
CELL_PREFIX = "sg13g2_"
PIN_IGNORED = re.compile(r"^ANTENNA\w*$")
CHECKSUM_DIGITS = 16


class Unreadable(Exception):
    """A LEF or DEF statement that the table cannot take."""


def number(text):
    """A coordinate in um, written without trailing zeros."""
    value = Decimal(text).normalize()
    return "0" if value == 0 else f"{value:f}"


def to_um(value, units):
    return number(str(Decimal(value) / Decimal(units)))


def statements(text):
    """LEF statements as word lists, split at semicolons, with comments removed."""
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
        # END, PORT and the block openers stand alone, without a semicolon
        if words and words[0] in ("END", "PORT", "OBS", "UNITS", "MACRO", "PIN") and len(words) <= 2:
            yield words
            words = []
    if words:
        yield words


def read_lef(path):
    """SIZE of the one macro in a LEF, and each pin's direction, use and port shapes."""
    macro = None
    pins = {}
    pin = port = None
    block = None
    for words in statements(Path(path).read_text()):
        keyword = words[0]
        if keyword == "MACRO":
            if macro:
                raise Unreadable(f"{path} holds more than one macro ({macro['name']}, {words[1]})")
            macro = {"name": words[1], "size": None, "class": "", "origin": "0 0"}
            continue
        if macro is None or macro.get("closed") or block == "obs":
            if keyword == "END" and block == "obs":
                block = None
            continue

        # Macro statements
        if pin is None:
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (number(words[1]), number(words[3]))
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = f"{number(words[1])} {number(words[2])}"
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "", "use": "", "ports": []}
            elif keyword == "OBS":
                block = "obs"
            elif keyword == "END" and words[1:] == [macro["name"]]:
                macro["closed"] = True
            elif keyword not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                raise Unreadable(f"{path}: macro statement not read: {' '.join(words)}")
            continue

        # Pin statements
        if port is None:
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif keyword == "USE":
                pin["use"] = " ".join(words[1:])
            elif keyword == "SHAPE":
                pin["use"] = f"{pin['use']} SHAPE {' '.join(words[1:])}".strip()
            elif keyword == "PORT":
                port = {"layer": None, "shapes": {}}
            elif keyword == "END" and words[1:] == [pin["name"]]:
                if pin["name"] in pins:
                    raise Unreadable(f"{path}: pin {pin['name']} appears twice")
                pins[pin["name"]] = pin
                pin = None
            elif not PIN_IGNORED.match(keyword):
                raise Unreadable(f"{path}: pin {pin['name']} statement not read: {' '.join(words)}")
            continue

        # Port statements
        if keyword == "LAYER" and len(words) == 2:
            port["layer"] = words[1]
            port["shapes"].setdefault(words[1], [])
        elif keyword in ("RECT", "POLYGON") and port["layer"]:
            values = [number(word) for word in words[1:]]
            if keyword == "RECT" and len(values) == 4:
                x0, y0, x1, y1 = values
                # A rectangle may be written from either corner
                xs = sorted((Decimal(x0), Decimal(x1)))
                ys = sorted((Decimal(y0), Decimal(y1)))
                values = [number(str(value)) for value in (xs[0], ys[0], xs[1], ys[1])]
                port["shapes"][port["layer"]].append(" ".join(values))
            elif keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                port["shapes"][port["layer"]].append("P " + " ".join(values))
            else:
                raise Unreadable(f"{path}: pin {pin['name']} shape not read: {' '.join(words)}")
        elif keyword == "END" and len(words) == 1:
            pin["ports"].append(port)
            port = None
        else:
            raise Unreadable(f"{path}: pin {pin['name']} port statement not read: {' '.join(words)}")
    if macro is None or macro["size"] is None or not macro.get("closed"):
        raise Unreadable(f"{path} holds no whole macro with a SIZE")
    if pin is not None:
        raise Unreadable(f"{path} ends inside pin {pin['name']}")
    macro["pins"] = pins
    return macro


def def_sections(path, wanted):
    """The lines of the wanted DEF sections, with the header statements before the first section."""
    sections = {"header": []}
    current = "header"
    with open(path, errors="replace") as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current == "header" and head in ("COMPONENTS", "SPECIALNETS", "VIAS", "NETS", "PINS", "BLOCKAGES"):
                current = head if head in wanted else "skip:" + head
                sections.setdefault(current, [])
                continue
            if head == "END" and line.split()[1:2] == [current.split(":")[-1]]:
                current = "header"
                continue
            if current in wanted or current == "header":
                sections[current].append(line)
    return sections


def def_statements(lines):
    """DEF statements of one section as word lists, each up to its semicolon."""
    words = []
    for line in lines:
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    if words:
        raise Unreadable(f"statement without its semicolon: {' '.join(words[:12])}")


def read_def(path):
    """Die area, macros and special-net shapes of a final DEF."""
    sections = def_sections(path, ("COMPONENTS", "SPECIALNETS", "VIAS"))
    header = "".join(sections["header"])
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", header, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", header, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or no rectangular DIEAREA")
    if "COMPONENTS" not in sections or "SPECIALNETS" not in sections:
        raise Unreadable(f"{path} has no COMPONENTS or no SPECIALNETS section")
    units = int(units.group(1))
    layout = {"units": units, "die": tuple(to_um(value, units) for value in die.groups())}

    # Via definitions, which count with every via of the grid that uses them
    vias = {}
    for words in def_statements(sections.get("VIAS", [])):
        if words[0] == "-":
            vias[words[1]] = " ".join(words[2:])

    # Macros
    layout["macros"] = []
    for words in def_statements(sections["COMPONENTS"]):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component not read: {' '.join(words[:12])}")
        name, master = words[1], words[2]
        if master.startswith(CELL_PREFIX):
            continue
        placement = [index for index, word in enumerate(words) if word in ("FIXED", "PLACED", "COVER")]
        if len(placement) != 1 or words[placement[0] - 1] != "+":
            raise Unreadable(f"{path}: macro {name} has no single placement: {' '.join(words)}")
        at = placement[0]
        if words[at + 1] != "(" or words[at + 4] != ")":
            raise Unreadable(f"{path}: macro {name} placement not read: {' '.join(words)}")
        layout["macros"].append((name, master, words[at], to_um(words[at + 2], units),
                                 to_um(words[at + 3], units), words[at + 5]))

    layout["grid"] = read_special_nets(path, sections["SPECIALNETS"], units, vias)
    return layout


def read_special_nets(path, lines, units, vias):
    """Shapes of each special net, by layer for wires and by via name for vias."""
    grid = {}
    for words in def_statements(lines):
        if words[0] != "-":
            raise Unreadable(f"{path}: special net not read: {' '.join(words[:12])}")
        net = words[1]

        # Connections come before the first option
        index = next_option(words, 2)
        while index < len(words):
            option = words[index + 1] if index + 1 < len(words) else ""
            if option in ("ROUTED", "FIXED", "COVER"):
                index = read_wiring(path, net, words, index + 2, units, vias, grid)
            elif option in ("RECT", "POLYGON"):
                end = next_option(words, index + 3)
                points = [to_um(word, units) for word in words[index + 3:end] if word not in ("(", ")")]
                grid.setdefault((net, words[index + 2]), []).append(f"{option} {' '.join(points)}")
                index = end
            elif option in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                            "PROPERTY"):
                index = next_option(words, index + 2)
            else:
                raise Unreadable(f"{path}: special net {net} option not read: + {option}")
    return grid


def next_option(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def read_wiring(path, net, words, index, units, vias, grid):
    """One ROUTED, FIXED or COVER wiring of a special net, up to the next option of the net."""
    while True:
        layer, width = words[index], words[index + 1]
        index += 2
        attributes = ""
        points = []
        placed = []
        previous = None
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                attributes += f" {words[index + 1]} {words[index + 2]}"
                index += 3
            elif word == "+":
                break
            elif word == "MASK":
                attributes += f" MASK {words[index + 1]}"
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or placed:
                    raise Unreadable(f"{path}: special net {net} point not read: {' '.join(words[index:close + 1])}")
                x = previous[0] if values[0] == "*" and previous else values[0]
                y = previous[1] if values[1] == "*" and previous else values[1]
                if "*" in (x, y):
                    raise Unreadable(f"{path}: special net {net} has * without a point before it")
                previous = (x, y)
                extension = f" {to_um(values[2], units)}" if len(values) == 3 else ""
                points.append(f"{to_um(x, units)} {to_um(y, units)}{extension}")
                index = close + 1
            elif re.match(r"^[A-Za-z_]", word) and word not in ("RECT", "VIRTUAL", "DO") and previous:
                # A via at the last point, with an orientation or an array after its name
                via = f"V {word} {to_um(previous[0], units)} {to_um(previous[1], units)}"
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    via += f" {words[index]}"
                    index += 1
                if index < len(words) and words[index] == "DO":
                    via += f" DO {words[index + 1]} BY {words[index + 3]} STEP {to_um(words[index + 5], units)} " \
                           f"{to_um(words[index + 6], units)}"
                    index += 7
                placed.append((word, f"{via}{attributes} {vias.get(word, 'from the LEF')}"))
            else:
                raise Unreadable(f"{path}: special net {net} word not read: {word}")

        # Record the element
        if len(points) > 1:
            # Points run from the lower end, so that a wire written from its far end compares equal
            ordered = min(points, points[::-1], key=lambda run: [[Decimal(value) for value in point.split()]
                                                                  for point in run])
            grid.setdefault((net, layer), []).append(f"W {to_um(width, units)}{attributes} {' | '.join(ordered)}")
        elif not placed:
            raise Unreadable(f"{path}: special net {net} has an element on {layer} with neither wire nor via")
        for name, via in placed:
            grid.setdefault((net, f"via {name}"), []).append(via)
        if index >= len(words) or words[index] != "NEW":
            return index
        index += 1


def grid_rows(grid):
    """Count and checksum of the sorted shapes of each net and layer."""
    rows = []
    for (net, layer), shapes in sorted(grid.items()):
        text = "\n".join(sorted(shapes)).encode()
        rows.append(("grid", net, layer, str(len(shapes)), hashlib.sha256(text).hexdigest()[:CHECKSUM_DIGITS]))
    return rows


def shape_key(shape):
    """Rectangles by their coordinates, then polygons."""
    words = shape.split()
    return (words[0] == "P", [Decimal(word) for word in words if word != "P"])


def table(lef_path, def_path):
    """Table rows of one level, sorted by kind and then by field."""
    macro = read_lef(lef_path)
    layout = read_def(def_path)
    rows = [("outline", macro["name"], *macro["size"], macro["class"], macro["origin"]), ("die", *layout["die"])]
    for name, pin in macro["pins"].items():
        ports = sorted(tuple((layer, tuple(sorted(shapes, key=shape_key))) for layer, shapes in
                             sorted(port["shapes"].items())) for port in pin["ports"])
        if not ports:
            raise Unreadable(f"{lef_path}: pin {name} has no port")
        for index, port in enumerate(ports):
            for layer, shapes in port:
                rows.append(("pin", name, pin["direction"], pin["use"], str(index), layer, ";".join(shapes)))
    for name, master, status, x, y, orientation in layout["macros"]:
        rows.append(("macro", name, master, status, x, y, orientation))
    rows += grid_rows(layout["grid"])
    return sorted(rows, key=lambda row: (KINDS.index(row[0]), row[1:]))


def write_table(rows, source, path=None):
    """The table as CSV text, under a first line that names the generator and the source."""
    buffer = io.StringIO()
    buffer.write(f"# {GENERATOR}: {source}\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerows(rows)
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(buffer.getvalue())
    return buffer.getvalue()


def read_table(path):
    """Header and rows of a written table; comment lines after the first are skipped."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(f"# {GENERATOR}: "):
        raise Unreadable(f"{path} does not begin with the line '# {GENERATOR}: SOURCE'")
    rows = []
    for row in csv.reader(line for line in lines[1:] if line and not line.startswith("#")):
        if not row or row[0] not in KINDS:
            raise Unreadable(f"{path}: row not read: {','.join(row)}")
        rows.append(tuple(row))
    return lines[0][len(f"# {GENERATOR}: "):], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the level's abstract LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--source", required=True, help="what the table was made from, as in 'release 1.1 (67e46e5)'")
    parser.add_argument("--out", required=True, help="table to write")
    arguments = parser.parse_args()
    rows = table(arguments.lef, arguments.def_path)
    level = rows[0][1]
    write_table(rows, f"{arguments.source}, {level}", arguments.out)
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in KINDS}
    print(f"pin table: wrote {arguments.out}: {level}, {len({row[1] for row in rows if row[0] == 'pin'})} pins in "
          f"{counts['pin']} rows, {counts['macro']} macros, {counts['grid']} grid rows, "
          f"{Path(arguments.out).stat().st_size} bytes", flush=True)


if __name__ == "__main__":
    main()
