"""Spacing kept beside each clock trunk wire of a routed layout, read in OpenROAD's Python.

For every trunk segment drawn at its rule's width on the trunk layers, the gap to the nearest shape of any other
net or cell on the same layer: signal and supply wires, vias, pins and obstructions. Writes one row for each
segment that stands nearer than the rule's spacing to something, and a summary line with the count of segments
measured.
"""

import math
import os
from collections import defaultdict

import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ["OWN_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["OWN_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = os.environ["OWN_TRUNK_LAYERS"].split()
trunk_nets = set(open(os.environ["OWN_TRUNK_NETS"]).read().split())
margin = int(float(os.environ["OWN_PIN_ACCESS_UM"]) * dbu)
BUCKET = 20 * dbu
print(f"spacing: {block.getName()}, {len(trunk_nets)} trunk nets, layers {' and '.join(layers)}", flush=True)

# Every shape on the trunk layers, in buckets of 20 um, with its owner
buckets = defaultdict(list)
counts = defaultdict(int)


def add(layer_name, box, owner):
    if layer_name not in layers:
        return
    counts[owner.split(":")[0]] += 1
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            buckets[(layer_name, bx, by)].append((box, owner))


def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


trunk_segments = []
for net in block.getNets():
    name = net.getName()
    owner = f"net:{name}"
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for layer_name, box in via_boxes(via, x, y):
                        add(layer_name, box, owner)
                else:
                    add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), owner)
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.x(), shape.point.y()
                for layer_name, box in via_boxes(via, x, y):
                    add(layer_name, box, owner)
                continue
            layer_name = shape.layer.getName()
            box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
            add(layer_name, box, owner)
            if name in trunk_nets and layer_name in layers and path.rule is not None:
                trunk_segments.append((name, layer_name, box))

# Pins and obstructions of cells and blocks on the trunk layers
ORIENTS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
           "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}


def place(orient, x, y):
    """A master's point turned by an instance's orientation, before its offset."""
    a, b, c, d = ORIENTS[orient if isinstance(orient, str) else odb.dbOrientType(orient).getString()]
    return a * x + b * y, c * x + d * y


masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in masters:
        shapes = []
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in layers:
                shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None))
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), mterm.getName()))
        masters[master.getName()] = shapes
    if not masters[master.getName()]:
        continue
    transform = inst.getTransform()
    orient = transform.getOrient()
    offset = transform.getOffset()
    ox, oy = (offset.x(), offset.y()) if hasattr(offset, "x") else offset
    for layer_name, rect, pin in masters[master.getName()]:
        corners = [place(orient, x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
        placed = (min(x for x, _ in corners) + ox, min(y for _, y in corners) + oy,
                  max(x for x, _ in corners) + ox, max(y for _, y in corners) + oy)
        owner = f"obs:{inst.getName()}"
        if pin is not None:
            iterm = inst.findITerm(pin)
            owner = f"net:{iterm.getNet().getName()}" if iterm and iterm.getNet() else f"pin:{inst.getName()}/{pin}"
        add(layer_name, placed, owner)
for bterm in block.getBTerms():
    owner = f"net:{bterm.getNet().getName()}" if bterm.getNet() else f"port:{bterm.getName()}"
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                add(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return math.hypot(dx, dy)


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        outline = iterm.getBBox()
        boxes.append((outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    for bterm in net.getBTerms():
        outline = bterm.getBBox()
        boxes.append((outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    return boxes


# The rule's spacing on each layer, and the nearest foreign shape of each trunk segment
spacing = {}
for rule in block.getNonDefaultRules():
    for layer_name in layers:
        layer_rule = rule.getLayerRule(tech.getDB().getTech().findLayer(layer_name))
        if layer_rule is not None:
            spacing[(rule.getName(), layer_name)] = layer_rule.getSpacing()
pins = {}
near = 0
with open(os.environ["OWN_SPACING"], "w") as report:
    report.write("net\tlayer\txmin_um\tymin_um\txmax_um\tymax_um\tneighbour\tgap_um\trule_spacing_um\tnear_pin\n")
    for name, layer_name, box in trunk_segments:
        net = block.findNet(name)
        rule = net.getNonDefaultRule()
        required = spacing.get((rule.getName() if rule else "-", layer_name))
        if not required:
            raise SystemExit(f"spacing: {name} has no rule spacing on {layer_name}")
        reach = int(required)
        seen = set()
        worst = None
        for bx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
            for by in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                for other, owner in buckets.get((layer_name, bx, by), ()):
                    if owner == f"net:{name}" or (other, owner) in seen:
                        continue
                    seen.add((other, owner))
                    distance = gap(box, other)
                    if distance < required - 0.5 and (worst is None or distance < worst[0]):
                        worst = (distance, owner)
        if worst is None:
            continue
        if name not in pins:
            pins[name] = pin_boxes(net)
        near_pin = any(gap(box, pin) <= margin for pin in pins[name])
        near += near_pin
        report.write(f"{name}\t{layer_name}\t{box[0] / dbu:.3f}\t{box[1] / dbu:.3f}\t{box[2] / dbu:.3f}\t"
                     f"{box[3] / dbu:.3f}\t{worst[1]}\t{worst[0] / dbu:.3f}\t{required / dbu:.3f}\t{int(near_pin)}\n")
    report.write(f"# measured {len(trunk_segments)} trunk segments at the rule's width\n")
shapes = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none"
print(f"spacing: {len(trunk_segments)} trunk segments measured; shapes on the trunk layers by owner: {shapes}",
      flush=True)
