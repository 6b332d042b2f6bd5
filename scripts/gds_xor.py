#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one design."""

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

# Layers that a metal-only change may touch, by the kit's layer names
METAL_PREFIXES = ("Metal", "Via", "TopMetal", "TopVia")


def log(message):
    print(f"gds xor: {message}", flush=True)


def layer_names(lyp):
    """Map (layer, datatype) to the kit's purpose name, such as Metal2.drawing."""
    names = {}
    for properties in ElementTree.parse(lyp).iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names.setdefault((int(layer), int(datatype)), name.split(" ")[0])
    return names


def is_metal(name):
    return name.split(".")[0].startswith(METAL_PREFIXES)


def read(path):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_shapes(layout, cell, boxes=None):
    """Shapes of one cell alone, by layer, as sorted texts in database units; boxes gets each text's box."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = []
        for shape in cell.shapes(index).each():
            text = str(shape.polygon) if shape.is_box() or shape.is_path() or shape.is_polygon() else str(shape)
            items.append(text)
            if boxes is not None:
                boxes[text] = shape.bbox()
        if items:
            shapes[(info.layer, info.datatype)] = sorted(items)
    return shapes


def instances(layout, cell):
    """Instances of a cell as a multiset of (child, transformation)."""
    found = collections.Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        for transformation in expand(instance):
            found[(child, transformation)] += 1
    return found


def expand(instance):
    array = instance.cell_inst
    if not array.is_regular_array():
        return [str(array.trans)]
    places = []
    for first in range(array.na):
        for second in range(array.nb):
            shift = array.a * first + array.b * second
            places.append(str(kdb.Trans(shift) * array.trans))
    return places


def cell_layers(layout, cell):
    """Every layer that a cell's tree draws on."""
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the release")
    parser.add_argument("changed", help="GDS of the change")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--out", required=True, help="report file (.csv; a .txt summary goes beside it)")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    log(f"reading {args.base}")
    base, base_top = read(args.base)
    log(f"reading {args.changed}")
    changed, changed_top = read(args.changed)
    if base.dbu != changed.dbu or base_top.name != changed_top.name:
        sys.exit("gds xor: the files differ in database unit or top cell")

    # Compare every cell below the top by its own shapes and instances
    differing_cells = collections.defaultdict(set)
    base_cells = {cell.name: cell for cell in base.each_cell()}
    changed_cells = {cell.name: cell for cell in changed.each_cell()}
    for name in sorted(set(base_cells) | set(changed_cells)):
        if name == base_top.name:
            continue
        if name not in base_cells or name not in changed_cells:
            cell = base_cells.get(name) or changed_cells.get(name)
            layout = base if name in base_cells else changed
            for layer in cell_layers(layout, cell):
                differing_cells[layer].add(name)
            continue
        own_base = cell_shapes(base, base_cells[name])
        own_changed = cell_shapes(changed, changed_cells[name])
        for layer in set(own_base) | set(own_changed):
            if own_base.get(layer) != own_changed.get(layer):
                differing_cells[layer].add(name)
        if instances(base, base_cells[name]) != instances(changed, changed_cells[name]):
            for layer in cell_layers(base, base_cells[name]) | cell_layers(changed, changed_cells[name]):
                differing_cells[layer].add(name)
    log(f"{len(base_cells) - 1} cells below the top compared")

    # Instances of the top that are in one file alone
    base_instances = instances(base, base_top)
    changed_instances = instances(changed, changed_top)
    only = (base_instances - changed_instances) + (changed_instances - base_instances)
    instance_layers = collections.Counter()
    layers_of_child = {}
    for (child, _), count in only.items():
        if child not in layers_of_child:
            source = base if child in base_cells else changed
            layers_of_child[child] = cell_layers(source, (base_cells.get(child) or changed_cells[child]))
        for layer in layers_of_child[child]:
            instance_layers[layer] += count
    log(f"{sum(base_instances.values())} instances of the top, {sum(only.values())} in one file alone")

    # The top's own shapes
    boxes = {}
    top_base = cell_shapes(base, base_top, boxes)
    top_changed = cell_shapes(changed, changed_top, boxes)
    shape_layers = {}
    window = kdb.Box()
    for layer in set(top_base) | set(top_changed):
        left = collections.Counter(top_base.get(layer, []))
        right = collections.Counter(top_changed.get(layer, []))
        odd = (left - right) + (right - left)
        if odd:
            shape_layers[layer] = sum(odd.values())
            for text in odd:
                window += boxes[text]

    # Widen the window to the instances in one file alone, or to the die where a cell below the top differs
    for (child, transformation), _ in only.items():
        source = base if child in base_cells else changed
        window += source.cell(child).bbox().transformed(kdb.Trans.from_s(transformation))
    if differing_cells:
        window += base_top.bbox() + changed_top.bbox()
    log(f"differences lie inside {window.to_dtype(base.dbu)}")

    # XOR area of each differing layer, flat, inside the box of what differs
    differing = sorted(set(differing_cells) | set(instance_layers) | set(shape_layers))
    rows = []
    for layer in differing:
        area = xor_area(base, base_top, changed, changed_top, layer, window)
        name = names.get(layer, f"{layer[0]}/{layer[1]}")
        rows.append((name, layer, area, shape_layers.get(layer, 0), instance_layers.get(layer, 0),
                     len(differing_cells.get(layer, ()))))
        log(f"{name} ({layer[0]}/{layer[1]}): XOR {area:.3f} um2, {shape_layers.get(layer, 0)} top shapes, "
            f"{instance_layers.get(layer, 0)} top instances, {len(differing_cells.get(layer, ()))} cells")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        handle.write(f"# generated by scripts/gds_xor.py from {args.base} and {args.changed}\n")
        handle.write("layer,gds,xor_um2,top_shapes,top_instances,cells\n")
        for name, layer, area, shapes, placed, cells in rows:
            handle.write(f"{name},{layer[0]}/{layer[1]},{area:.3f},{shapes},{placed},{cells}\n")
    # A layer needs a new mask where its XOR has area; vias that moved onto the same place leave none
    base_rows = [row for row in rows if not is_metal(row[0]) and (row[2] > 0 or row[5])]
    masks = sorted({row[0].split(".")[0] for row in rows if row[2] > 0 or row[5]})
    unchanged = sorted({row[0].split(".")[0] for row in rows} - set(masks))
    summary = [f"layers that differ: {len(rows)}", f"masks: {', '.join(masks) if masks else 'none'}",
               f"layers whose shapes moved but whose XOR is empty: {', '.join(unchanged) if unchanged else 'none'}",
               f"base layers that differ: {len(base_rows)}"]
    out.with_suffix(".txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        log(line)
    if base_rows:
        log("FAIL: the change draws on base layers: " + ", ".join(row[0] for row in base_rows))
        return 1
    log("PASS: metal and via layers alone differ")
    return 0


def xor_area(base, base_top, changed, changed_top, layer, window):
    """Area of the XOR of one layer, flat, inside the window that holds every difference, in um2."""
    regions = []
    for layout, top in ((base, base_top), (changed, changed_top)):
        index = layout.find_layer(layer[0], layer[1])
        region = kdb.Region()
        if index is not None:
            region = kdb.Region(top.begin_shapes_rec_touching(index, window)) & kdb.Region(window)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    return difference.area() * base.dbu * base.dbu


if __name__ == "__main__":
    sys.exit(main())
