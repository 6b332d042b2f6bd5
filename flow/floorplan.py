#!/usr/bin/env python3
"""Floorplan of acq_part and acq_top."""

import json
import math
import re
import sys
from pathlib import Path

SRAM_CHANNEL_UM = 40.0
SRAM_HALO_UM = 2.0

# Snapshot SRAMs of the top
# The TopMetal1 straps' offset, pitch and width are those of flow/acq_top/pdn.tcl.
TOP_STRAP_OFFSET_UM = 8.0
TOP_STRAP_PITCH_UM = 50.4
TOP_STRAP_WIDTH_UM = 4.0
SUPPLY_STRAP_INSET_UM = 20.0
SRAM_SIDE_CHANNEL_UM = 80.0
PIN_FENCE_UM = 38.0

# Rows keep this far from an upright SRAM's sides, along which its n-well runs. With cells and fill 2.1 um from the
# side, the p-well between the n-wells broke rule NW.b1 (1.8 um) at 210 places (run top-21).
UPRIGHT_SIDE_HALO_UM = 5.0

# Clock pins
# A clock pin on Metal3 made the router run the trunk's first micrometres at the default width (8.4 um on Metal4
# at the top's clk_fe). On Metal5 at twice its 0.2 um width, the trunk leaves the pin on its own layer and rule.
CLOCK_PIN_LAYER = "Metal5"
CLOCK_PIN_WIDTH_UM = 0.4
CLOCK_PIN_LENGTH_UM = 0.8


def log(message):
    print(f"floorplan: {message}", flush=True)


def read_tracks(path):
    tracks = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
        if found:
            name, x_offset, x_pitch, y_offset, y_pitch = found.groups()
            tracks[name] = tuple(float(value) for value in (x_offset, x_pitch, y_offset, y_pitch))
        loop = re.match(r"\s*foreach layer \{([^}]*)\}", line)
        if loop:
            pending = loop.group(1).split()
        inner = re.match(r"\s*make_tracks \$layer\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
        if inner:
            for name in pending:
                tracks[name] = tuple(float(value) for value in inner.groups())
    return tracks


def snap(value, origin, pitch):
    return origin + round((value - origin) / pitch) * pitch


def snap_down(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def bus_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, -1


class Plan:
    def __init__(self, facts, tracks):
        self.facts = facts
        self.tracks = tracks
        self.die = facts["die"]
        self.core = facts["core"]
        self.row = facts["row_height"]
        self.site = facts["site_width"]
        self.lines = []

    def emit(self, text):
        self.lines.append(text)

    def snap_x(self, x):
        return snap_down(x, self.core[0], self.site)

    def snap_y(self, y):
        return snap_down(y, self.core[1], self.row)

    def snap_y_up(self, y):
        return -snap_down(-y, -self.core[1], self.row)

    def macro(self, name, x, y, orientation):
        self.emit(f"place_fixed_macro {{{name}}} {x:.3f} {y:.3f} {orientation}")

    def blockage(self, box, density=None, soft=False, note=""):
        x0, y0, x1, y1 = box
        x0 = max(x0, self.core[0])
        y0 = max(y0, self.core[1])
        x1 = min(x1, self.core[2])
        y1 = min(y1, self.core[3])
        if x1 - x0 < 0.5 or y1 - y0 < 0.5:
            return
        option = f" -max_density {density}" if density is not None else " -soft" if soft else ""
        if note:
            self.emit(f"# {note}")
        self.emit(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}{option}")

    def fence(self, name, box, members):
        x0, y0, x1, y1 = box
        self.emit(f"fence_group {name} {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} "
                  f"{{{' '.join('{' + member + '}' for member in members)}}}")

    def pin_fence(self, macro, box):
        members = self.facts["pin_cells"].get(macro, [])
        if not members:
            sys.exit(f"floorplan: no register takes the read data of {macro}")
        x0, y0, x1, y1 = box
        box = (self.snap_x(x0), self.snap_y_up(max(y0, self.core[1])), self.snap_x(x1), self.snap_y(min(y1, self.core[3])))
        name = "pins_" + re.sub(r"\W+", "_", macro).strip("_")
        self.emit(f"# pin channel of {macro}")
        self.fence(name, box, members)
        log(f"{len(members)} cells fenced at the pins of {macro}")

    def pin(self, name, layer, x, y, size=None):
        extra = f" {{{size[0]:.3f} {size[1]:.3f}}}" if size else ""
        self.emit(f"place_edge_pin {{{name}}} {layer} {x:.3f} {y:.3f}{extra}")

    def clock_pin(self, name, edge, position):
        """A clock pin on Metal5 at the trunks' double width, so that the trunk starts on its own layer."""
        x_offset, x_pitch, y_offset, y_pitch = self.tracks[CLOCK_PIN_LAYER]
        if edge not in ("west", "east"):
            sys.exit(f"floorplan: clock pin {name} on the {edge} edge, where {CLOCK_PIN_LAYER} does not run")
        y = snap(position, y_offset, y_pitch)
        x = self.die[0] if edge == "west" else self.die[2]
        self.pin(name, CLOCK_PIN_LAYER, x, y, (CLOCK_PIN_LENGTH_UM, CLOCK_PIN_WIDTH_UM))
        return (name, CLOCK_PIN_LAYER, x, y)

    def pins_along(self, names, edge, layers, start, step, direction):
        """Place pins one track pitch apart on an edge, alternating over the given layers."""
        placed = []
        position = start
        for index, name in enumerate(names):
            layer = layers[index % len(layers)]
            x_offset, x_pitch, y_offset, y_pitch = self.tracks[layer]
            if edge in ("west", "east"):
                y = snap(position, y_offset, y_pitch)
                x = self.die[0] if edge == "west" else self.die[2]
                self.pin(name, layer, x, y)
                placed.append((name, layer, x, y))
            else:
                x = snap(position, x_offset, x_pitch)
                y = self.die[1] if edge == "south" else self.die[3]
                self.pin(name, layer, x, y)
                placed.append((name, layer, x, y))
            if (index + 1) % len(layers) == 0:
                position += step * direction
        return placed

    def ports(self, pattern):
        names = [port["name"] for port in self.facts["ports"] if re.fullmatch(pattern, bus_key(port["name"])[0])]
        return sorted(names, key=bus_key)

    def text(self):
        return "\n".join(self.lines) + "\n"


def plan_partition(plan):
    facts = plan.facts
    core = plan.core
    srams = [macro for macro in facts["macros"] if macro["master"].startswith("RM_IHPSG13_2P")]
    if len(srams) != 3:
        sys.exit(f"floorplan: expected three two-port SRAMs, found {len(srams)}")
    # Find the segment buffer by the ports that write it
    segment = [macro for macro in srams if facts["segment_ports"] in facts["macro_inputs"].get(macro["name"], [])]
    if len(segment) != 1:
        sys.exit(f"floorplan: {len(segment)} SRAMs are written from the ports {facts['segment_ports']}")
    grids = sorted((macro for macro in srams if macro is not segment[0]), key=lambda macro: macro["name"])
    for macro in srams:
        if macro["pin_side"] != "south":
            sys.exit(f"floorplan: {macro['master']} has its pins on the {macro['pin_side']} edge, not the south")

    # Stack the SRAM column on the west edge
    # From the south: a channel, grid 1 (pins down), a channel, grid 0 (pins down), the segment buffer flipped so
    # that its pins face north to the logic and the partition pins, and its channel above it.
    log(f"segment buffer {segment[0]['name']}, grids {', '.join(macro['name'] for macro in grids)}")
    x = plan.snap_x(core[0])
    y = core[1] + SRAM_CHANNEL_UM
    column = []
    for macro in reversed(grids):
        y = plan.snap_y_up(y)
        plan.macro(macro["name"], x, y, "R0")
        column.append((macro, (x, y, x + macro["width"], y + macro["height"]), "south"))
        y += macro["height"] + SRAM_CHANNEL_UM
    y -= SRAM_CHANNEL_UM - 2 * plan.row
    y = plan.snap_y(y)
    macro = segment[0]
    plan.macro(macro["name"], x, y, "MX")
    column.append((macro, (x, y, x + macro["width"], y + macro["height"]), "north"))
    column_top = y + macro["height"] + SRAM_CHANNEL_UM
    column_right = x + max(macro["width"] for macro in srams)
    log(f"SRAM column {column_right - core[0]:.1f} x {column_top - core[1]:.1f} um")

    # Keep cells off the SRAM edges
    # A thin hard halo all round, and each pin channel fenced for the registers that take the read data and the
    # tie cells of the unused inputs, so that these sit at the pins and other logic stays out of the channel.
    for macro, box, pin_side in column:
        x0, y0, x1, y1 = box
        plan.blockage((x0 - SRAM_HALO_UM, y0 - SRAM_HALO_UM, x1 + SRAM_HALO_UM, y1 + SRAM_HALO_UM),
                      note=f"halo of {macro['name']}")
        if pin_side == "south":
            channel = (x0, y0 - SRAM_CHANNEL_UM, x1, y0 - SRAM_HALO_UM)
        else:
            channel = (x0, y1 + SRAM_HALO_UM, x1, y1 + SRAM_CHANNEL_UM)
        plan.pin_fence(macro["name"], channel)

    # Place the ports on the east edge near its north end
    # Clock and reset come first, then the inputs in the order of the data flow, the records and the scan ports.
    groups = [r"clk_core", r"rst_core_n", r"ss_valid", r"ss_addr", r"ss_data", r"pass_start", r"pass_first",
              r"pass_last", r"cfg_part_id", r"cfg_rate_base", r"cfg_rate_step", r"cand_valid", r"cand_data",
              r"scan_en", r"test_mode", r"scan_in", r"scan_out"]
    names = []
    for group in groups:
        found = plan.ports(group)
        if not found:
            sys.exit(f"floorplan: no port of the group {group}")
        names += found
    missing = sorted(set(port["name"] for port in facts["ports"]) - set(names))
    if missing:
        sys.exit(f"floorplan: ports without a place: {' '.join(missing)}")
    step = 4 * plan.tracks["Metal3"][3]
    start = plan.die[3] - 20.0
    placed = [plan.clock_pin("clk_core", "east", start)]
    placed += plan.pins_along([name for name in names if name != "clk_core"], "east", ["Metal3"], start - step, step, -1)
    log(f"{len(placed)} pins on the east edge, from y = {placed[0][3]:.2f} to {placed[-1][3]:.2f} um")


def plan_top(plan):
    facts = plan.facts
    die = plan.die
    core = plan.core
    margin = core[0] - die[0]
    parts = [macro for macro in facts["macros"] if macro["master"] == "acq_part"]
    srams = [macro for macro in facts["macros"] if macro["master"].startswith("RM_IHPSG13_1P")]
    if len(parts) != 4:
        sys.exit(f"floorplan: expected four partitions, found {len(parts)}")
    if len(srams) != 3:
        sys.exit(f"floorplan: expected three single-port SRAMs, found {len(srams)}")

    # Place the partitions in the corners
    # The master has its pins on the east edge near its north end; these orientations turn every partition's pins
    # to the corner nearest the centre of the die.
    orientations = {"nw": "MX", "ne": "R180", "sw": "R0", "se": "MY"}
    part_width = parts[0]["width"]
    part_height = parts[0]["height"]
    if parts[0]["pin_side"] != "east":
        sys.exit(f"floorplan: acq_part has its pins on the {parts[0]['pin_side']} edge, not the east")
    # Columns stand flush with the core's sides; rows are centred on the die with the channel between them, all
    # on the routing grid so that the partitions' pins stay on the top's tracks.
    x_offset, x_pitch = plan.tracks["Metal2"][0:2]
    y_offset, y_pitch = plan.tracks["Metal3"][2:4]
    channel_height = facts["channel_um"]
    south = snap((die[1] + die[3]) / 2 - channel_height / 2 - part_height, y_offset, y_pitch)
    north = snap(south + part_height + channel_height, y_offset, y_pitch)
    west = snap(core[0], x_offset, x_pitch)
    east = snap(core[2] - part_width, x_offset, x_pitch)
    if south < core[1] or north + part_height > core[3] or west < core[0] or east + part_width > core[2]:
        sys.exit("floorplan: the partitions do not fit in the core")
    boxes = {}
    for macro in parts:
        corner = macro["name"].rsplit("_", 1)[-1]
        if corner not in orientations:
            sys.exit(f"floorplan: partition {macro['name']} names no corner")
        x = west if corner in ("nw", "sw") else east
        y = south if corner in ("sw", "se") else north
        plan.macro(macro["name"], x, y, orientations[corner])
        boxes[corner] = (x, y, x + part_width, y + part_height)
    spine = (boxes["sw"][2], core[1], boxes["se"][0], core[3])
    channel = (boxes["sw"][3], boxes["nw"][1])
    log(f"spine {spine[2] - spine[0]:.1f} um wide, channels {channel[1] - channel[0]:.1f} um tall")

    # Keep the channels for repeaters and clock buffers
    # Cells there only buffer. A soft blockage keeps global placement out of them and leaves them to the
    # repeaters and clock buffers that later steps put in.
    for side in ("west", "east"):
        x0, x1 = (core[0], boxes["sw"][2]) if side == "west" else (boxes["se"][0], core[2])
        plan.blockage((x0, channel[0], x1, channel[1]), soft=True, note=f"{side} channel")
    for corner, box in boxes.items():
        x0, y0, x1, y1 = box
        plan.blockage((x0 - SRAM_HALO_UM, y0 - SRAM_HALO_UM, x1 + SRAM_HALO_UM, y1 + SRAM_HALO_UM),
                      note=f"halo of partition {corner}")

    # Stand the snapshot SRAMs upright in the spine's north part
    # Stacked with their pins south, two of them had their pin channels shut in between SRAMs, so that their nets
    # ran round the stack with no room for a buffer (slew, capacitance and clock-pin slew misses). Turned by 90
    # degrees, each has its pins on an upright channel that opens south to the logic. The first faces west and
    # stands back to back with the second, which faces east like the third; the corridor along the spine's east
    # side stays free for the pass-through.
    corridor = facts["corridor_um"]
    corridor_box = (spine[2] - corridor, core[1], spine[2], core[3])
    sram_width = srams[0]["height"]
    sram_height = srams[0]["width"]
    y = plan.snap_y(core[3] - sram_height)

    # Align the SRAMs with the TopMetal1 straps
    # Turned SRAMs bring their supplies out as level Metal4 stripes, which the top's upright TopMetal1 straps cross.
    # VDD! covers only the 38.8 um beside the pin edge, so a VDD strap must run 20 um from that edge, and no strap
    # may straddle an SRAM's side, where its rail vias and the SRAM's vias break the cut rules.
    first_vdd = core[0] + TOP_STRAP_OFFSET_UM + TOP_STRAP_PITCH_UM / 2

    def vdd_strap(x):
        return first_vdd + math.ceil((x - first_vdd) / TOP_STRAP_PITCH_UM - 1e-9) * TOP_STRAP_PITCH_UM

    west_x = plan.snap_x(vdd_strap(spine[0] + SRAM_SIDE_CHANNEL_UM + SUPPLY_STRAP_INSET_UM) - SUPPLY_STRAP_INSET_UM)
    second_east = vdd_strap(west_x + 2 * sram_width + 2 * SRAM_HALO_UM + TOP_STRAP_WIDTH_UM - SUPPLY_STRAP_INSET_UM) \
        + SUPPLY_STRAP_INSET_UM
    third_east = vdd_strap(second_east + SRAM_SIDE_CHANNEL_UM + sram_width - SUPPLY_STRAP_INSET_UM) \
        + SUPPLY_STRAP_INSET_UM
    layout = [(west_x, "R270", "west"),
              (plan.snap_x(second_east - sram_width), "R90", "east"),
              (plan.snap_x(third_east - sram_width), "R90", "east")]
    if layout[2][0] + sram_width + UPRIGHT_SIDE_HALO_UM + PIN_FENCE_UM > corridor_box[0]:
        sys.exit("floorplan: the upright SRAMs leave no pin channel beside the corridor")
    strap_centres = [core[0] + TOP_STRAP_OFFSET_UM + index * TOP_STRAP_PITCH_UM / 2 for index in range(400)]
    for x, orientation, side in layout:
        for edge in (x, x + sram_width):
            near = min(abs(centre - edge) for centre in strap_centres)
            if near < TOP_STRAP_WIDTH_UM / 2 + SRAM_HALO_UM:
                sys.exit(f"floorplan: a TopMetal1 strap straddles the SRAM side at x = {edge:.2f} um")

    # Place them with their pin fences
    for macro, (x, orientation, side) in zip(sorted(srams, key=lambda macro: macro["name"]), layout):
        if macro["pin_side"] != "south":
            sys.exit(f"floorplan: {macro['master']} has its pins on the {macro['pin_side']} edge")
        plan.macro(macro["name"], x, y, orientation)
        side_halo = UPRIGHT_SIDE_HALO_UM
        plan.blockage((x - side_halo, y - SRAM_HALO_UM, x + sram_width + side_halo, y + sram_height + SRAM_HALO_UM),
                      note=f"halo of {macro['name']}")
        if side == "east":
            fence = (x + sram_width + side_halo, y, x + sram_width + side_halo + PIN_FENCE_UM, y + sram_height)
        else:
            fence = (x - side_halo - PIN_FENCE_UM, y, x - side_halo, y + sram_height)
        plan.pin_fence(macro["name"], fence)
        log(f"{macro['name']} {orientation} at x = {x:.2f} um, pins face {side}")
    log(f"snapshot SRAMs from y = {y:.1f} um up; corridor x {corridor_box[0]:.1f} to {corridor_box[2]:.1f}")

    # Fence the pass-through stages
    # Stage 1 sits a third of the height from the north edge and stage 2 a third from the south, so each of the
    # three spans is about a third of the die.
    height = die[3] - die[1]
    band = facts["stage_band_um"]
    for stage, centre in (("stage1", die[3] - height / 3), ("stage2", die[1] + height / 3)):
        members = facts["pass_through"].get(stage, [])
        if not members:
            sys.exit(f"floorplan: no pass-through register of {stage} found")
        box = (corridor_box[0], plan.snap_y(centre - band / 2), corridor_box[2], plan.snap_y(centre + band / 2))
        plan.fence(f"pass_{stage}", box, members)
        log(f"{stage}: {len(members)} cells fenced at y = {box[1]:.1f} to {box[3]:.1f} um")

    # Place the ports
    # Pass-through pins share their x at north and south, bit 0 westmost, inside the corridor.
    pass_in = plan.ports(r"pt_in_data") + plan.ports(r"pt_in_valid")
    pass_out = plan.ports(r"pt_out_data") + plan.ports(r"pt_out_valid")
    pitch = 2 * plan.tracks["Metal4"][1]
    first = corridor_box[0] + (corridor - (len(pass_in) / 2) * pitch) / 2
    north = plan.pins_along(pass_in, "north", ["Metal2", "Metal4"], first, pitch, 1)
    south = plan.pins_along(pass_out, "south", ["Metal2", "Metal4"], first, pitch, 1)
    third = (die[2] - die[0]) / 3
    for name, layer, x, y in north + south:
        if not die[0] + third <= x <= die[2] - third:
            sys.exit(f"floorplan: {name} at x = {x:.2f} um is outside the middle third")

    # Scan ports on the spine's south edge, right beside the pass-through outputs to their west
    scan = plan.ports(r"scan_en") + plan.ports(r"test_mode") + plan.ports(r"scan_in") + plan.ports(r"scan_out")
    scan_pitch = 4 * plan.tracks["Metal4"][1]
    start = min(x for name, layer, x, y in south) - 10.0 - math.ceil(len(scan) / 2) * scan_pitch
    placed = plan.pins_along(scan, "south", ["Metal2", "Metal4"], start, scan_pitch, 1)
    log(f"{len(scan)} scan pins on the south edge, x {placed[0][2]:.1f} to {placed[-1][2]:.1f} um")

    # Stream, clocks and resets at the mouth of the west channel; reports at the east one
    west = (plan.ports(r"clk_fe") + plan.ports(r"rst_fe_n") + plan.ports(r"fe_valid") + plan.ports(r"fe_ready")
            + plan.ports(r"fe_data") + plan.ports(r"clk_core") + plan.ports(r"rst_core_n"))
    east = plan.ports(r"rpt_valid") + plan.ports(r"rpt_ready") + plan.ports(r"rpt_data")
    for names, edge in ((west, "west"), (east, "east")):
        clocks = [name for name in names if name in ("clk_fe", "clk_core")]
        others = [name for name in names if name not in clocks]
        count = len(clocks) + math.ceil(len(others) / 2)
        step = (channel[1] - channel[0] - 4.0) / count
        for index, name in enumerate(clocks):
            plan.clock_pin(name, edge, channel[0] + 2.0 + index * step)
        plan.pins_along(others, edge, ["Metal3", "Metal5"], channel[0] + 2.0 + len(clocks) * step, step, 1)
        log(f"{len(names)} pins at the mouth of the {edge} channel, {step:.2f} um apart on two layers")

    placed = set(pass_in + pass_out + scan + west + east)
    missing = sorted(set(port["name"] for port in facts["ports"]) - placed)
    if missing:
        sys.exit(f"floorplan: ports without a place: {' '.join(missing)}")


def main():
    facts_path, tracks_path, output_path = sys.argv[1:4]
    facts = json.loads(Path(facts_path).read_text())
    plan = Plan(facts, read_tracks(tracks_path))
    log(f"{facts['level']}: die {plan.die[2] - plan.die[0]:.1f} x {plan.die[3] - plan.die[1]:.1f} um, "
        f"{len(facts['macros'])} macros, {len(facts['ports'])} ports")
    if facts["level"] == "acq_part":
        plan_partition(plan)
    elif facts["level"] == "acq_top":
        plan_top(plan)
    else:
        sys.exit(f"floorplan: unknown level {facts['level']}")
    Path(output_path).write_text(plan.text())
    log(f"wrote {output_path}")


if __name__ == "__main__":
    main()
