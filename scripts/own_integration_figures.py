#!/usr/bin/env python3
"""Measured figures of the integration notes."""

import argparse
import fnmatch
import json
import math
import re
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_common import (CORNERS, PARTITIONS, ROOT, Missing, export, layout_of, need, run, signoff_config,
                        signoff_report)

CLOCKS = ("clk_core", "clk_fe")
FLAT_CORNERS = ("slow", "typ", "fast")
PORT_SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))

# Port groups of the worst slack table, in its order
PORT_GROUPS = (
    ("fe_data, fe_valid in", ("fe_data[*]", "fe_valid")),
    ("fe_ready out", ("fe_ready",)),
    ("pt_in in", ("pt_in_data[*]", "pt_in_valid")),
    ("pt_out out", ("pt_out_data[*]", "pt_out_valid")),
    ("rpt_ready in", ("rpt_ready",)),
    ("rpt_data, rpt_valid out", ("rpt_data[*]", "rpt_valid")),
    ("scan_in in", ("scan_in[*]",)),
    ("scan_out out", ("scan_out[*]",)),
)

# Timing session, one mode and corner
SESSION_TCL = r"""
set out [open $::env(OWN_RESULTS) w]
proc emit {args} { puts $::out [join $args \t] }
proc name {object} { if {$object eq "" || $object eq "NULL"} { return - }; get_full_name $object }

# Read the views and the netlists
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(OWN_TOP)

# Read the effective constraints
# They were written in sign-off's command units (ns, fF, kohm) and say so nowhere, so set those first.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(OWN_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read parasitics after the constraints
# A port load set after the parasitics is timed on a stale net model.
read_spef $::env(OWN_SPEF)
foreach instance $::env(OWN_PARTITIONS) {
  read_spef -path $instance $::env(OWN_PART_SPEF)
}

# Record the largest output load as read
set load 0.0
foreach port [all_outputs] {
  set load [expr {max($load, [sta::port_ext_pin_cap $port max])}]
}
emit load $load

# Count drivers whose nets carry load but no parasitics
# A memory output that drives nothing has no net to annotate, so only drivers with a load count. Every name that
# the report lists must be found again, and the counts that it gives must add up to them.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set listed 0
set found 0
set unannotated 0
foreach line [split $report "\n"] {
  set text [string trim $line]
  if {[regexp {^Found (\d+) } $text -> count]} {
    incr listed $count
    continue
  }
  if {$text eq ""} {
    continue
  }
  set driver [get_pins -quiet $text]
  if {$driver eq ""} {
    set driver [get_ports -quiet $text]
  }
  if {$driver eq ""} {
    emit unparsed $text
    continue
  }
  incr found
  if {[get_pins -quiet $text] ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $text]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
emit annotation $listed $found $unannotated
emit worst max [sta::time_sta_ui [sta::worst_slack_cmd max]]
emit worst min [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Record the clock arrival at every register and memory clock pin
if {$::env(OWN_KIND) eq "flat"} {
  foreach clock {clk_core clk_fe} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      emit sink $clock register [name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock==1"] {
      foreach clock [get_property $pin clocks] {
        emit sink [get_name $clock] memory [name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
      }
    }
  }
}

# Record the worst path of each port, and between the clocks
# Without a group count each path group gives its worst path, so the smallest slack of the list is the port's.
proc worst_path {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return none
  }
  list [get_property $worst slack] [name [get_property $worst startpoint]] [name [get_property $worst endpoint]]
}
if {$::env(OWN_KIND) eq "ports"} {
  set wanted [dict create]
  foreach port $::env(OWN_PORTS) {
    dict set wanted $port 1
  }
  foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    foreach port $ports {
      if {![dict exists $wanted [get_name $port]]} {
        continue
      }
      foreach side {max min} {
        emit port $side [get_name $port] {*}[worst_path $side -$direction $port]
      }
    }
  }
  foreach {launch capture} {clk_fe clk_core clk_core clk_fe} {
    foreach side {max min} {
      emit between $side $launch $capture {*}[worst_path $side -from [get_clocks $launch] -to [get_clocks $capture]]
    }
  }
}
emit done
close $out
"""

# Partition extraction, with the settings of the top's sign-off extraction
EXTRACT_TCL = r"""
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)

# Set the cut resistances and extract
foreach {layer ohms} $::env(OWN_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(OWN_RULES)
write_spef $::env(OWN_SPEF)
"""


def tcl_words(script, variable):
    """The quoted words of 'set ::so::VARIABLE [list ...]' or 'set ::so::VARIABLE "..."' in a sign-off script."""
    text = need(script, "sign-off session script").read_text()
    found = re.search(rf'^set ::so::{variable} (\[list (.*)\]|"(.*)")$', text, re.M)
    if not found:
        raise Missing(f"{script}: no ::so::{variable} line")
    words = re.findall(r'"([^"]*)"', found.group(2)) if found.group(2) is not None else [found.group(3)]
    if not words:
        raise Missing(f"{script}: ::so::{variable} is empty")
    return words


def spef_units(path):
    """The C_UNIT and R_UNIT of a SPEF header."""
    units = {}
    with open(need(path, "SPEF")) as handle:
        for _, line in zip(range(60), handle):
            found = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if found:
                units[found.group(1)] = (float(found.group(2)), found.group(3).upper())
    if set(units) != {"C", "R"}:
        raise Missing(f"{path}: no C_UNIT or R_UNIT line in its header")
    return units


def signoff_inputs(signoff_dir, top_def, config):
    """Liberty files, effective constraints and parasitics of each sign-off session, checked against the layout."""
    # The parasitics must come from this very layout
    export_script = need(signoff_dir / "layout" / "export.tcl", "sign-off layout export script")
    judged = Path(tcl_words(export_script, "def")[0]).resolve()
    if judged != Path(top_def).resolve():
        raise Missing(f"{signoff_dir} was extracted from {judged}, not from {top_def}")
    if Path(top_def).stat().st_mtime > need(signoff_dir / "layout" / "final.odb", "sign-off layout").stat().st_mtime:
        raise Missing(f"{top_def} is newer than the layout that {signoff_dir} extracted")

    # Liberty views of the partition, to be left out of flat sessions
    views = set()
    for macro in config.get("macro", []):
        views |= {str((ROOT / path).resolve()) for path in macro.get("lib", {}).values()}
    sessions = {}
    for mode, corner in set(PORT_SESSIONS) | {("func", corner) for corner in FLAT_CORNERS}:
        folder = signoff_dir / "timing" / mode / CORNERS[corner]["name"]
        libs = tcl_words(folder / "sta.tcl", "libs")
        for path in libs:
            need(path, f"Liberty file of sign-off's {mode}/{corner} session")
        blocks = [path for path in libs if str(Path(path).resolve()) in views]
        if len(blocks) != 1:
            raise Missing(f"{folder}/sta.tcl reads {len(blocks)} partition views, expected 1")
        sessions[(mode, corner)] = {
            "libs": libs, "cells": [path for path in libs if path not in blocks],
            "sdc": need(folder / "effective.sdc", f"effective constraints of {mode}/{corner}"),
            "spef": need(signoff_dir / "parasitics" / f"{CORNERS[corner]['name']}.spef", f"{corner} parasitics"),
        }
    extraction = need(signoff_dir / "parasitics" / f"{CORNERS['slow']['name']}.tcl", "sign-off extraction script")
    return sessions, tcl_words(extraction, "rules")[0], tcl_words(extraction, "cuts")


def partition_parasitics(layout, out_dir, rules, cuts, sessions):
    """The partition's netlist, and its parasitics for each corner scaled as sign-off scaled the top's."""
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist = export(layout, out_dir, netlist=True, chains=True)
    script = out_dir / "extract.tcl"
    script.write_text(EXTRACT_TCL)
    raw = out_dir / "acq_part.raw.spef"
    run(["openroad", "-exit", "-no_init", "-threads", "4", script], out_dir / "extract.log",
        {"OWN_LEFS": " ".join(str(path) for path in layout["lefs"]), "OWN_DEF": str(layout["def"]),
         "OWN_CUTS": " ".join(cuts), "OWN_RULES": rules, "OWN_SPEF": str(raw)})
    raw_units = spef_units(raw)

    # Scale each corner's units by the ratio of the top's corner to its typical corner
    # Sign-off extracts once and gives each corner its RC through the SPEF's units, so the partition takes the same
    # ratios as the top.
    typical = spef_units(sessions[("func", "typ")]["spef"])
    header, body = raw.read_text().split("*NAME_MAP", 1)
    spefs = {}
    for corner in FLAT_CORNERS:
        units = spef_units(sessions[("func", corner)]["spef"])
        scaled = header
        for kind in ("C", "R"):
            if units[kind][1] != typical[kind][1] or raw_units[kind][1] != typical[kind][1]:
                raise Missing(f"{kind}_UNIT names differ between the top's SPEF files and {raw}")
            value = raw_units[kind][0] * units[kind][0] / typical[kind][0]
            scaled, count = re.subn(rf"\*{kind}_UNIT\s+\S+", f"*{kind}_UNIT {value:g}", scaled)
            if count != 1:
                raise Missing(f"{raw}: {count} {kind}_UNIT lines before its name map")
        spefs[corner] = out_dir / f"acq_part_{corner}.spef"
        spefs[corner].write_text(scaled + "*NAME_MAP" + body)
    return netlist["netlist"], netlist["chains"], spefs


def read_session(path):
    """Lines of one timing session; any line that is not understood fails."""
    result = {"sinks": [], "ports": {}, "between": {}, "worst": {}}
    lines = need(path, "timing session results").read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Missing(f"{path} does not end with 'done'")
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sink" and len(fields) == 6:
            result["sinks"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
        elif kind == "port" and len(fields) in (4, 6):
            result["ports"][(fields[1], fields[2])] = None if len(fields) == 4 else (float(fields[3]), fields[4], fields[5])
        elif kind == "between" and len(fields) in (5, 7):
            result["between"][(fields[1], fields[2], fields[3])] = \
                None if len(fields) == 5 else (float(fields[4]), fields[5], fields[6])
        elif kind == "worst" and len(fields) == 3:
            result["worst"][fields[1]] = float(fields[2])
        elif kind == "load" and len(fields) == 2:
            result[kind] = float(fields[1])
        elif kind == "annotation" and len(fields) == 4:
            result[kind] = tuple(int(value) for value in fields[1:])
        else:
            raise Missing(f"{path}: line not understood: {line}")
    return result


def def_units(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise Missing("no UNITS line in the DEF")


def lef_geometry(tech_lef, layer):
    """Default width of a routing layer and each via's box on it, from the technology LEF."""
    width = None
    vias = {}
    via = None
    on_layer = False
    inside_layer = False
    for line in need(tech_lef, "technology LEF").read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words == ["LAYER", layer] and via is None:
            inside_layer = True
        elif inside_layer and words[0] == "WIDTH":
            width = float(words[1])
            inside_layer = False
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
        elif via and words[0] == "LAYER":
            on_layer = words[1] == layer
        elif via and on_layer and words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            old = vias.get(via, box)
            vias[via] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        elif via and words[:2] == ["END", via]:
            via = None
            on_layer = False
    if width is None:
        raise Missing(f"{tech_lef}: no default width of {layer}")
    return width, vias


def generated_vias(lines, layer, def_path):
    """Each via that the DEF defines by rule, as its rectangle on one layer."""
    vias = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.strip().startswith("- "):
            words = line.split()
            if "VIARULE" not in words or {"ORIGIN", "OFFSET", "PATTERN"} & set(words):
                raise Missing(f"{def_path}: via form not understood: {line.strip()}")
            value = {word: words[index + 1:index + 5] for index, word in enumerate(words)
                     if word in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL")}
            if layer not in (value["LAYERS"][0], value["LAYERS"][2]):
                continue
            cut, spacing, enclosure, count = ([int(number) for number in value[key] if number.isdigit()] for key in
                                              ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"))
            side = 2 if value["LAYERS"][2] == layer else 0
            half_x = (count[1] * cut[0] + (count[1] - 1) * spacing[0]) / 2 + enclosure[side]
            half_y = (count[0] * cut[1] + (count[0] - 1) * spacing[1]) / 2 + enclosure[side + 1]
            vias[words[1]] = (-half_x, -half_y, half_x, half_y)
    return vias


def routing_items(words, def_path):
    """Points, vias and patches of one routing statement, after its layer and width."""
    items = []
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            items.append(("point", last, int(values[2]) if len(values) > 2 else None))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            items.append(("rect", last, tuple(int(value) for value in words[index + 2:close])))
            index = close + 1
        elif word == "VIRTUAL":
            items.append(("break", None, None))
            index += 1
        elif word in ("TAPER", ";"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif re.fullmatch(r"[A-Za-z_]\w*", word):
            items.append(("via", last, word))
            index += 1
        else:
            raise Missing(f"{def_path}: routing word not understood: {word} in {' '.join(words)}")
    return items


def def_geometry(def_path, tech_lef, core):
    """Signal pins, signal wire centre lines outside the core, and every TopMetal2 shape of a final DEF."""
    lines = Path(def_path).read_text().splitlines()
    scale = def_units(lines)
    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    if die is None:
        raise Missing(f"{def_path}: no DIEAREA")
    die = [int(value) for value in re.findall(r"-?\d+", die)]
    default_width, lef_vias = lef_geometry(tech_lef, "TopMetal2")
    vias = {name: tuple(value * scale for value in box) for name, box in lef_vias.items()}
    vias.update(generated_vias(lines, "TopMetal2", def_path))
    x0, y0, x1, y1 = (value * scale for value in core)
    margin = {edge: {"along": [], "nets": set(), "layers": set()} for edge in ("west", "east", "south", "north")}
    pins = {edge: [] for edge in margin}
    shapes = {"supply": [], "signal": [], "signal_lines": []}

    def outside_core(layer, first, second, net):
        """Add the part of a centre line (or a point) that lies outside the core to each edge that it enters."""
        (ax, ay), (bx, by) = first, second
        for edge, outside, along in (("west", min(ax, bx) < x0, (ay, by)), ("east", max(ax, bx) > x1, (ay, by)),
                                     ("south", min(ay, by) < y0, (ax, bx)), ("north", max(ay, by) > y1, (ax, bx))):
            if outside:
                margin[edge]["along"].append((min(along), max(along)))
                margin[edge]["nets"].add(net)
                margin[edge]["layers"].add(layer)

    def via_box(point, via, kind):
        if via in vias:
            box = vias[via]
            shapes[kind].append((point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))

    section = None
    net = None
    rule_widths = {}
    rule = None
    for line in lines:
        stripped = line.strip()
        if line.startswith(("NONDEFAULTRULES ", "SPECIALNETS ", "NETS ", "PINS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        words = stripped.split()
        if section is None or not words:
            continue

        # Wire widths of the non-default rules
        if section == "NONDEFAULTRULES":
            if words[0] == "-":
                rule = words[1]
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rule_widths[(rule, words[2])] = int(words[words.index("WIDTH") + 1])
            continue

        # Pins: supply pins are TopMetal2 shapes, signal pins are placed at an edge
        if section == "PINS":
            if words[0] == "-":
                net = words[1]
                supply = "SPECIAL" in words
                boxes = []
            elif words[:2] == ["+", "PORT"]:
                boxes = []
            elif words[:2] == ["+", "LAYER"]:
                boxes.append((words[2], [int(words[index]) for index in (4, 5, 8, 9)]))
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                if words[6] != "N":
                    raise Missing(f"{def_path}: pin {net} is not placed unrotated: {stripped}")
                px, py = int(words[3]), int(words[4])
                for layer, box in boxes:
                    if layer == "TopMetal2":
                        shapes["supply" if supply else "signal"].append(
                            (px + box[0], py + box[1], px + box[2], py + box[3]))
                if not supply:
                    distances = {"west": px - die[0], "east": die[2] - px, "south": py - die[1], "north": die[3] - py}
                    edge = min(distances, key=distances.get)
                    pins[edge].append(py if edge in ("west", "east") else px)
            continue

        # Net headers, with their rule
        if words[0] == "-":
            net = words[1]
            rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        words = stripped.replace("(", " ( ").replace(")", " ) ").split()
        if words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"], ["+", "NOSHIELD"]):
            words = words[2:]
        elif words[:1] == ["NEW"]:
            words = words[1:]
        else:
            continue
        layer = words[0]

        # Supply wires: the path has its given width and no end extension
        if section == "SPECIALNETS":
            width = int(words[1])
            rest = words[5:] if words[2:3] == ["+"] else words[2:]
            items = routing_items(rest, def_path)
            points = [item[1] for item in items if item[0] == "point"]
            if layer == "TopMetal2" and len(points) == 2:
                (ax, ay), (bx, by) = points
                across = width / 2
                shapes["supply"].append((min(ax, bx) - (across if ax == bx else 0), min(ay, by) - (across if ay == by else 0),
                                         max(ax, bx) + (across if ax == bx else 0), max(ay, by) + (across if ay == by else 0)))
            elif layer == "TopMetal2" and len(points) > 2:
                raise Missing(f"{def_path}: a supply path of more than two points: {stripped}")
            for kind, point, via in items:
                if kind == "via":
                    via_box(point, via, "supply")
            continue

        # Signal wires: a segment extends by half its width past each end
        tapered = "TAPER" in words
        width = default_width * scale if tapered or rule is None else rule_widths.get((rule, layer), default_width * scale)
        previous = None
        for kind, point, extra in routing_items(words[1:], def_path):
            if kind == "break":
                previous = None
            elif kind == "point":
                outside_core(layer, previous or point, point, net)
                if layer == "TopMetal2" and previous is not None and previous != point:
                    (ax, ay), (bx, by) = previous, point
                    half = width / 2
                    shapes["signal"].append((min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
                    shapes["signal_lines"].append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
                previous = point
            elif kind == "via":
                outside_core(layer, point, point, net)
                via_box(point, extra, "signal")
            elif kind == "rect" and layer == "TopMetal2":
                shapes["signal"].append((point[0] + extra[0], point[1] + extra[1], point[0] + extra[2], point[1] + extra[3]))

    def bounding(boxes):
        if not boxes:
            return None
        return [round(value / scale, 3) for value in (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                       max(box[2] for box in boxes), max(box[3] for box in boxes))]

    edges = {}
    for edge, found in margin.items():
        spans = found["along"]
        edges[edge] = {"wires_um": None if not spans else [round(min(span[0] for span in spans) / scale, 3),
                                                            round(max(span[1] for span in spans) / scale, 3)],
                       "nets": len(found["nets"]), "layers": sorted(found["layers"]),
                       "pins_um": None if not pins[edge] else [min(pins[edge]) / scale, max(pins[edge]) / scale],
                       "pins": len(pins[edge])}
    return {"margin": edges, "core_um": list(core),
            "topmetal2_box_um": bounding(shapes["supply"] + shapes["signal"]),
            "topmetal2_supply_um": bounding(shapes["supply"]),
            "topmetal2_signal_um": bounding(shapes["signal"]),
            "topmetal2_signal_lines_um": bounding(shapes["signal_lines"])}


def read_chains(path, level):
    """Flip-flops, latches, inverters and partition chains of each chain, traced from scan_out to scan_in."""
    chains = {}
    scan_flops = set()
    for line in need(path, f"{level} chain trace").read_text().splitlines():
        fields = line.split("\t")
        if fields[1] == "scan_flop":
            scan_flops.add(fields[2])
            continue
        chain = chains.setdefault(int(fields[0]), {"flops": [], "latches": 0, "inverters": 0, "partitions": [],
                                                   "start": None})
        if fields[1] == "flop":
            chain["flops"].append(fields[2])
        elif fields[1] == "latch":
            chain["latches"] += 1
        elif fields[1] == "inverter":
            chain["inverters"] += 1
        elif fields[1] == "partition":
            chain["partitions"].append((fields[2], int(fields[3])))
        elif fields[1] == "port":
            chain["start"] = fields[2]
        else:
            raise Missing(f"{path}: chain {fields[0]} is {fields[1]} at {' '.join(fields[2:])}")
    for number, chain in chains.items():
        if chain["start"] != f"scan_in[{number}]":
            raise Missing(f"{path}: chain {number} starts at {chain['start']}, not at scan_in[{number}]")
    if not chains:
        raise Missing(f"{path}: no chain traced")
    unchained = scan_flops - {flop for chain in chains.values() for flop in chain["flops"]}
    return chains, len(unchained)


def chain_figures(top_chains, part_chains):
    """Length and inverter count of every chain of the block, partitions included."""
    rows = {}
    for number, chain in sorted(top_chains.items()):
        flops = len(chain["flops"])
        inverters = chain["inverters"]
        for instance, inner in chain["partitions"]:
            if inner not in part_chains:
                raise Missing(f"chain {number} enters {instance} at chain {inner}, which the partition does not have")
            flops += len(part_chains[inner]["flops"])
            inverters += part_chains[inner]["inverters"]
        rows[number] = {"flops": flops, "top_flops": len(chain["flops"]), "latches": chain["latches"],
                        "inverters": inverters, "partitions": [f"{instance}:{inner}" for instance, inner in chain["partitions"]]}
    return rows


def group_ports(names, patterns):
    return [name for name in names if any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))
                                          for pattern in patterns)]


def worst(results, side, ports, unchecked=None):
    """The smallest slack over some ports, with its port and path; Missing if none of them has a constrained path."""
    found = None
    for port in ports:
        path = results["ports"].get((side, port), "absent")
        if path == "absent":
            raise Missing(f"no {side} line for port {port}")
        if path is None:
            if unchecked is not None:
                unchecked.add(port)
            continue
        if found is None or path[0] < found[0]:
            found = (path[0], port, path[1], path[2])
    if found is None:
        raise Missing(f"none of {', '.join(ports)} has a constrained {'setup' if side == 'max' else 'hold'} path")
    return found


def describe(path):
    return f"{path[1]} ({path[2]} to {path[3]})"


def sink_figures(flat, corner):
    """Insertion ranges, skew and sink counts of one corner from the flat session's clock arrivals."""
    figures = {}
    for clock in CLOCKS:
        # The SRAM views model their clock pins as registers too, so each such pin counts once, as a memory
        memories = {sink[2] for sink in flat["sinks"] if sink[0] == clock and sink[1] == "memory"}
        sinks = [sink for sink in flat["sinks"] if sink[0] == clock and (sink[1] == "memory" or sink[2] not in memories)]
        if not sinks:
            raise Missing(f"no {clock} sink at the {corner} corner")
        unclocked = [sink[2] for sink in sinks if not all(math.isfinite(value) for value in sink[3:5])]
        if unclocked:
            raise Missing(f"{len(unclocked)} {clock} sinks without an arrival at the {corner} corner, such as {unclocked[0]}")
        late = [sink[3] for sink in sinks]
        inside = {instance: [sink for sink in sinks if sink[2].startswith(instance + "/")] for instance in PARTITIONS}
        top = [sink for sink in sinks if not any(sink[2].startswith(instance + "/") for instance in PARTITIONS)]
        figures[clock] = {
            "earliest_ns": min(late), "latest_ns": max(late), "skew_ns": max(late) - min(late), "sinks": len(sinks),
            "earliest_pin": min(sinks, key=lambda sink: sink[3])[2], "latest_pin": max(sinks, key=lambda sink: sink[3])[2],
            "top_registers": sum(sink[1] == "register" for sink in top),
            "top_memory_pins": sum(sink[1] == "memory" for sink in top),
            "partition_registers": {instance: sum(sink[1] == "register" for sink in found) for instance, found in inside.items()},
            "partition_memory_pins": {instance: sum(sink[1] == "memory" for sink in found) for instance, found in inside.items()},
        }

        # Mean of early and late arrival over the top's own registers, as sign-off takes it
        registers = [sink for sink in top if sink[1] == "register"]
        figures[clock]["top_mean_ns"] = sum((sink[3] + sink[4]) / 2 for sink in registers) / len(registers)

        # Memory clock pins against the registers at each level
        for level, found in (("top", top), ("partition", [sink for group in inside.values() for sink in group])):
            memories = [sink[3] for sink in found if sink[1] == "memory"]
            registers = [sink[3] for sink in found if sink[1] == "register"]
            if memories:
                figures[clock][f"{level}_memories_ns"] = [min(memories), max(memories)]
            if registers:
                figures[clock][f"{level}_registers_ns"] = [min(registers), max(registers)]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-config", default="signoff/acq_top.toml",
                        help="the top's sign-off configuration")
    parser.add_argument("--top-def", help="top DEF in place of the configuration's")
    parser.add_argument("--top-netlist", help="top netlist in place of the one that sign-off wrote from the DEF "
                        "(its names must be those of sign-off's parasitics)")
    parser.add_argument("--signoff-dir", help="sign-off folder with the parasitics and effective constraints "
                        "(default build/signoff/NAME, NAME that of the configuration)")
    parser.add_argument("--out", help="output folder (default build/checks/integration)")
    parser.add_argument("--threads", type=int, default=4, help="timing sessions at once, one thread each (at most 4)")
    arguments = parser.parse_args()
    started = time.time()
    threads = max(1, min(4, arguments.threads))

    try:
        figures = measure(arguments, threads)
    except Missing as fault:
        print(f"FAIL integration figures: {fault}", flush=True)
        raise SystemExit(1)
    print(f"integration: done in {time.time() - started:.0f} s", flush=True)
    return figures


def measure(arguments, threads):
    """Every figure, printed as a table and written to figures.json."""
    config = signoff_config("acq_top", arguments.top_config)
    name = config.get("name") or Path(arguments.top_config).stem
    signoff_dir = Path(arguments.signoff_dir) if arguments.signoff_dir else ROOT / "build" / "signoff" / name
    signoff_dir = signoff_dir if signoff_dir.is_absolute() else ROOT / signoff_dir
    out_dir = Path(arguments.out or ROOT / "build" / "checks" / "integration")
    out_dir = out_dir if out_dir.is_absolute() else ROOT / out_dir
    out_dir.mkdir(parents=True, exist_ok=True)

    def log(message):
        print(f"integration: {message}", flush=True)

    # Layouts and sign-off's inputs for this layout
    top = layout_of("acq_top", "final", arguments.top_def, arguments.top_config)
    part = layout_of("acq_part", "final")
    log(f"top {top['def']}, partition {part['def']}, sign-off folder {signoff_dir}")
    sessions, rules, cuts = signoff_inputs(signoff_dir, top["def"], config)
    top_netlist = need(arguments.top_netlist or signoff_dir / "layout" / "final.v", "top netlist")

    # Chains and outline of the top, netlist, chains and parasitics of the partition
    log("tracing the top's chains")
    top_export = export(top, out_dir / "top", chains=True, geometry=True)
    log("extracting the partition")
    part_netlist, part_trace, part_spefs = partition_parasitics(part, out_dir / "part", rules, cuts, sessions)

    # Ports of the slack table, from the netlist's declarations
    table_ports = [pattern for _, patterns in PORT_GROUPS for pattern in patterns]
    port_names = set()
    for line in top_netlist.read_text().split(";"):
        found = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*$", line)
        if found and found.group(2):
            low, high = sorted((int(found.group(3)), int(found.group(4))))
            port_names |= {f"{found.group(5)}[{bit}]" for bit in range(low, high + 1)}
        elif found:
            port_names.add(found.group(5))
    wanted = group_ports(sorted(port_names), table_ports)
    for label, patterns in PORT_GROUPS:
        if not group_ports(wanted, patterns):
            raise Missing(f"no port of the group {label} found in {top_netlist}")

    # Timing sessions, one corner each, with the partitions by their views or by their netlists
    jobs = []
    for mode, corner in PORT_SESSIONS:
        jobs.append(("ports", mode, corner, {
            "OWN_LIBS": " ".join(sessions[(mode, corner)]["libs"]), "OWN_NETLISTS": str(top_netlist),
            "OWN_PARTITIONS": "", "OWN_PART_SPEF": "", "OWN_PORTS": " ".join(wanted)}))
    for corner in FLAT_CORNERS:
        jobs.append(("flat", "func", corner, {
            "OWN_LIBS": " ".join(sessions[("func", corner)]["cells"]), "OWN_NETLISTS": f"{part_netlist} {top_netlist}",
            "OWN_PARTITIONS": " ".join(PARTITIONS), "OWN_PART_SPEF": str(part_spefs[corner]), "OWN_PORTS": ""}))
    script = out_dir / "session.tcl"
    script.write_text(SESSION_TCL)

    def session(job):
        kind, mode, corner, environment = job
        results = out_dir / f"{kind}_{mode}_{corner}.tsv"
        results.unlink(missing_ok=True)
        environment.update({"OWN_KIND": kind, "OWN_TOP": "acq_top", "OWN_RESULTS": str(results),
                            "OWN_SDC": str(sessions[(mode, corner)]["sdc"]),
                            "OWN_SPEF": str(sessions[(mode, corner)]["spef"])})
        log(f"{kind} {mode}/{corner}: timing session")
        run(["sta", "-no_init", "-exit", "-threads", "1", script], out_dir / f"{kind}_{mode}_{corner}.log", environment)
        return (kind, mode, corner), read_session(results)

    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = dict(pool.map(session, jobs))

    # Every session must be fully annotated, with port loads read in the right units
    load_ff = [port["load_ff"] for port in config.get("timing", {}).get("port", []) if "load_ff" in port]
    for key, result in results.items():
        listed, found, unannotated = result.get("annotation", (None, None, None))
        if listed is None or listed != found or unannotated != 0:
            raise Missing(f"{' '.join(key)}: of {listed} drivers that the timer lists without parasitics, {found} "
                          f"were found again and {unannotated} drive a load")
        if load_ff and abs(result.get("load", 0) * 1e15 - max(load_ff)) > 1e-3:
            raise Missing(f"{' '.join(key)}: the largest output load reads as {result.get('load', 0) * 1e15:.3f} fF, "
                          f"not the {max(load_ff)} fF of the limits")

    # Geometry from the final DEF
    log("reading the final DEF")
    outline = {}
    for line in need(top_export["geometry"], "top geometry").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("die", "core"):
            outline[fields[0]] = [float(value) for value in fields[1:5]]
    if "core" not in outline:
        raise Missing(f"no core line in {top_export['geometry']}")
    geometry = def_geometry(top["def"], top["lefs"][0], outline["core"])

    # Chains of both levels
    top_chains, top_unchained = read_chains(top_export["chains"], "acq_top")
    part_chains, part_unchained = read_chains(part_trace, "acq_part")
    chains = chain_figures(top_chains, part_chains)

    # Figures, with the place in the notes where each stands
    table = []

    def figure(key, location, value, detail="", data=None):
        if value in (None, "", []):
            raise Missing(f"figure {key} came out empty")
        table.append({"key": key, "location": location, "value": value, "detail": detail, "data": data})

    clocks = {corner: sink_figures(results[("flat", "func", corner)], corner) for corner in FLAT_CORNERS}
    for clock in CLOCKS:
        for corner in FLAT_CORNERS:
            found = clocks[corner][clock]
            figure(f"insertion_{clock}_{corner}", f"Clocks, insertion table, {clock} {corner}: late insertion "
                   "over all sinks, and sinks",
                   f"{found['earliest_ns']:.3f} to {found['latest_ns']:.3f} ns, {found['sinks']} sinks",
                   f"earliest {found['earliest_pin']}, latest {found['latest_pin']}", found)
    slow_core = clocks["slow"]["clk_core"]
    registers = set(slow_core["partition_registers"].values())
    memories = set(slow_core["partition_memory_pins"].values())
    figure("sinks_clk_core", "Clocks, paragraph below the insertion table: clk_core sinks of the top and the partitions",
           f"{slow_core['top_registers'] + slow_core['top_memory_pins']} of the top ({slow_core['top_registers']} "
           f"registers and {slow_core['top_memory_pins']} SRAM pins), "
           f"{sum(slow_core['partition_registers'].values()) + sum(slow_core['partition_memory_pins'].values())} in the "
           f"partitions ({'/'.join(str(count) for count in sorted(registers))} registers and "
           f"{'/'.join(str(count) for count in sorted(memories))} SRAM clock pins in each)")
    for clock, row in (("clk_core", "every clk_core register and SRAM clock pin of the hierarchy"),
                       ("clk_fe", "every clk_fe register")):
        figure(f"skew_{clock}", f"Clocks, skew table, row {row}: slow, typical, fast",
               ", ".join(f"{clocks[corner][clock]['skew_ns']:.3f}" for corner in FLAT_CORNERS) + " ns",
               "late arrivals, latest minus earliest")
    figure("sram_top_slow", "Clocks, paragraph below the skew table: snapshot SRAM clock pins against the top's "
           "earliest register (slow)",
           f"{slow_core['top_memories_ns'][0]:.3f} to {slow_core['top_memories_ns'][1]:.3f} ns against "
           f"{slow_core['top_registers_ns'][0]:.3f} ns")
    figure("sram_partition_slow", "Clocks, paragraph below the skew table: partition SRAM clock pins against the "
           "partition registers (slow; not marked as measured here)",
           f"{slow_core['partition_memories_ns'][0]:.3f} to {slow_core['partition_memories_ns'][1]:.3f} ns against "
           f"{slow_core['partition_registers_ns'][0]:.3f} to {slow_core['partition_registers_ns'][1]:.3f} ns")

    # Sign-off's mean insertion, where its report judged this layout, against the same mean taken here
    report, found = signoff_report("acq_top", top["def"], signoff_dir / "report.json")
    cross = []
    for clock in CLOCKS:
        for corner in FLAT_CORNERS:
            own = clocks[corner][clock]["top_mean_ns"]
            key = f"clock_arrival_{clock}_func_{CORNERS[corner]['name']}_ns"
            theirs = (report or {}).get("figures", {}).get(key)
            if theirs is not None and abs(theirs - own) > 0.002:
                raise Missing(f"{clock} {corner}: mean insertion {own:.4f} ns here against {theirs:.4f} ns in "
                              "sign-off's report, so the flat session does not see the tree as sign-off does")
            cross.append(f"{clock} {corner} {own:.4f}" + ("" if theirs is None else f" (sign-off {theirs:.4f})"))
    figure("mean_insertion", "Clocks, insertion table, column Mean insertion (sign-off's figure; here the same mean "
           "of the flat session)", "; ".join(cross) + " ns",
           "sign-off report on this layout" if report else f"no sign-off figure: {found}")

    # Port slack, functional setup at slow and hold at fast
    func_slow, func_fast = results[("ports", "func", "slow")], results[("ports", "func", "fast")]
    shift_slow, shift_fast = results[("ports", "shift", "slow")], results[("ports", "shift", "fast")]
    shift_hold_differs = []
    for label, patterns in PORT_GROUPS:
        ports = group_ports(wanted, patterns)
        unchecked = {"max": set(), "min": set()}
        setup = worst(func_slow, "max", ports, unchecked["max"])
        hold = worst(func_fast, "min", ports, unchecked["min"])
        setup_fast = worst(func_fast, "max", ports)
        hold_slow = worst(func_slow, "min", ports)
        smaller = min((setup, "setup"), (hold, "hold"), key=lambda item: item[0][0])
        figure(f"ports_{label}", f"Port budgets, worst slack table, row {label}",
               f"setup {setup[0]:.3f} ns, hold {hold[0]:.3f} ns, smaller: {smaller[0][1]} ({smaller[1]})",
               f"smaller {describe(smaller[0])}; setup {describe(setup)}; setup at fast {setup_fast[0]:.3f}, "
               f"hold at slow {hold_slow[0]:.3f}"
               + "".join(f"; no {word} check on {', '.join(sorted(unchecked[side]))}"
                         for side, word in (("max", "setup"), ("min", "hold")) if unchecked[side]),
               {"setup": setup, "hold": hold, "setup_fast": setup_fast, "hold_slow": hold_slow, "ports": len(ports)})
        shift_hold = worst(shift_fast, "min", ports)
        if abs(shift_hold[0] - hold[0]) > 0.0005:
            shift_hold_differs.append(f"{label} {shift_hold[0]:.3f}")
    unchecked = set()
    every = worst(shift_slow, "max", wanted, unchecked)
    figure("ports_shift", "Port budgets, paragraph below the slack table: scan shift setup over every port of the "
           "table, and hold against functional", f"setup at least {every[0]:.3f} ns; hold "
           + ("the same as functional in every group" if not shift_hold_differs else "differs: "
              + ", ".join(shift_hold_differs)),
           describe(every) + (f"; no setup check on {', '.join(sorted(unchecked))}" if unchecked else ""))
    figure("ports_setup_paths", "Port budgets, paragraph below the slack table: worst setup endpoints of rpt_ready "
           "and scan_in", "; ".join(describe(worst(func_slow, "max", group_ports(wanted, patterns)))
                                    for label, patterns in PORT_GROUPS if label in ("rpt_ready in", "scan_in in")))

    # Hold between the clocks in scan shift
    between = []
    for corner, result in (("fast", shift_fast), ("slow", shift_slow)):
        for launch, capture in (("clk_fe", "clk_core"), ("clk_core", "clk_fe")):
            path = result["between"].get(("min", launch, capture))
            if path is None:
                raise Missing(f"no hold path from {launch} to {capture} in scan shift at {corner}")
            between.append((corner, launch, capture, path))
    figure("shift_clock_hold", "Scan, paragraph on shifting: hold slack between the clocks in scan shift",
           "; ".join(f"{launch} to {capture} {path[0]:.3f} ns at {corner}" for corner, launch, capture, path in between),
           "; ".join(f"{corner} {launch}: {path[1]} to {path[2]}" for corner, launch, capture, path in between))

    # Chains, and the top's registers that no chain holds
    # The trace sees only scan flip-flops, so a plain flip-flop shows here only as a register without a chain.
    lengths = ", ".join(f"{number}: {row['flops']}" for number, row in chains.items())
    odd = [number for number, row in chains.items() if row["inverters"] % 2]
    top_registers = sum(clocks["slow"][clock]["top_registers"] for clock in CLOCKS)
    on_chains = sum(row["top_flops"] for row in chains.values())
    figure("chains", "Scan, chain table: flip-flops per chain",
           lengths, f"partition chains {', '.join(str(len(part_chains[k]['flops'])) for k in sorted(part_chains))}; "
           f"chains with an odd inverter count: {odd or 'none'}; lockup latches "
           f"{sum(row['latches'] for row in chains.values())}; scan flip-flops on no chain: top {top_unchained}, "
           f"partition {part_unchained}; top registers {top_registers}, on chains {on_chains}", chains)

    # Geometry
    edges = geometry["margin"]
    figure("margin_wires", "Blockages and keep-outs, second paragraph: signal wires outside the core (centre lines)",
           "; ".join(f"{edge} {found['wires_um'][0]:,.2f} to {found['wires_um'][1]:,.2f}" if found["wires_um"] else
                     f"{edge} none" for edge, found in edges.items()) + " um",
           "; ".join(f"{edge} pins {found['pins_um'][0]:,.2f} to {found['pins_um'][1]:,.2f}, {found['nets']} nets on "
                     f"{'/'.join(found['layers'])}" for edge, found in edges.items() if found["pins_um"]))
    box = geometry["topmetal2_box_um"]
    figure("topmetal2_box", "Open items, LEF item: box of the block's TopMetal2 shapes",
           f"({box[0]:,.2f}, {box[1]:,.2f}) to ({box[2]:,.2f}, {box[3]:,.2f}) um",
           f"supply {geometry['topmetal2_supply_um']}, signal {geometry['topmetal2_signal_um']}")
    lines = geometry["topmetal2_signal_lines_um"]
    figure("topmetal2_signal", "Layers, paragraph below the table: TopMetal2 signal wires (centre lines; not marked "
           "as measured here)", f"x = {lines[0]:,.1f} to {lines[2]:,.1f} um, y = {lines[1]:,.1f} to {lines[3]:,.1f} um")

    # Sessions against sign-off's own worst slack, where its report judged this layout
    checks = []
    for (kind, mode, corner), result in sorted(results.items()):
        if kind != "ports":
            continue
        for side, word in (("max", "setup"), ("min", "hold")):
            theirs = (report or {}).get("figures", {}).get(f"{word}_slack_{mode}_{CORNERS[corner]['name']}_ns")
            if theirs is not None and abs(theirs - result["worst"][side]) > 0.001:
                raise Missing(f"{mode}/{corner} {word}: worst slack {result['worst'][side]:.4f} ns here against "
                              f"{theirs:.4f} ns in sign-off's report, so the session does not time as sign-off does")
            checks.append(f"{mode}/{corner} {word} {result['worst'][side]:.3f}"
                          + ("" if theirs is None else f" (sign-off {theirs:.3f})"))
    figure("sessions", "Measurements (check only): worst slack of each port session", "; ".join(checks) + " ns",
           "agrees with sign-off within 1 ps" if report else f"not compared: {found}")

    # Print and write
    for row in table:
        print(f"{row['location']}\n    {row['value']}" + (f"\n    ({row['detail']})" if row["detail"] else ""), flush=True)
    record = {"top_def": str(top["def"]), "top_netlist": str(top_netlist), "partition_def": str(part["def"]),
              "signoff_dir": str(signoff_dir), "figures": table, "geometry": geometry}
    (out_dir / "figures.json").write_text(json.dumps(record, indent=1, default=str) + "\n")
    print(f"integration: wrote {out_dir / 'figures.json'}", flush=True)
    return record


if __name__ == "__main__":
    main()
