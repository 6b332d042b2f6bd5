"""Clock wires of a routed layout, read in OpenROAD's Python."""

import os
from collections import deque

import odb
from openroad import Design, Tech

# Read the layout
tech = Tech()
for lef in os.environ["OWN_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["OWN_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
clock_ports = os.environ["OWN_CLOCK_PORTS"].split()
print(f"wires: {block.getName()}, clocks {' and '.join(clock_ports)}", flush=True)


def kind_of(iterm):
    """What a load on a clock net is: a tree cell with its output, a sink, a partition pin, or other."""
    inst = iterm.getInst()
    master = inst.getMaster()
    name = master.getName()
    pin = iterm.getMTerm().getName()
    if name.startswith("sg13g2_antenna"):
        return ("antenna", None)
    if master.isBlock():
        return ("sink", None) if name.startswith("RM_IHPSG13") else ("partition", None)
    if (name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) and pin == "A") \
            or ("lgcp" in name and pin == "CLK"):
        outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
        return ("tree", outputs[0].getNet() if outputs else None)
    # Cell models carry no timing here, so registers and latches are known by their clock pins
    if pin in ("CLK", "GATE", "GATE_N"):
        return ("sink", None)
    return ("other", None)


# Walk each clock tree from its port
# A net that reaches a register or memory clock pin is a leaf net; one that reaches only buffers, inverters,
# clock gates or a partition's clock pin lies above the leaf buffers and is a trunk net. Antenna diodes count as
# neither.
nets = {}
queue = deque()
for port in clock_ports:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"wires: no clock port {port}")
    queue.append((bterm.getNet(), port, 0))
while queue:
    net, clock, depth = queue.popleft()
    if net.getName() in nets:
        continue
    loads = {"tree": 0, "sink": 0, "partition": 0, "antenna": 0, "other": 0}
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        kind, after = kind_of(iterm)
        loads[kind] += 1
        if kind == "tree" and after is not None:
            queue.append((after, clock, depth + 1))
    role = "leaf" if loads["sink"] or loads["other"] else "trunk"
    nets[net.getName()] = (net, clock, depth, role, loads)


def box_distance(first, second):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return max(dx, dy)


def pin_boxes(net):
    """Name and shape outline of every pin on a net, cell pins and ports."""
    boxes = []
    for iterm in net.getITerms():
        outline = iterm.getBBox()
        boxes.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                      (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())))
    for bterm in net.getBTerms():
        outline = bterm.getBBox()
        boxes.append((bterm.getName(), (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())))
    return boxes


def nearest_pin(boxes, box):
    """The pin nearest to a wire box, and its distance."""
    return min(((name, box_distance(box, outline)) for name, outline in boxes), key=lambda item: item[1],
               default=("-", 0))


# Write every wire segment of every clock net
margin = int(float(os.environ["OWN_PIN_ACCESS_UM"]) * dbu)
with open(os.environ["OWN_WIRES"], "w") as report:
    report.write("net\tclock\tdepth\trole\tloads\trule\tlayer\twidth_um\tlength_um\tnear_pin\tpin\tpin_distance_um\n")
    rules = open(os.environ["OWN_RULES"], "w")
    routing_layers = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
    for layer in routing_layers:
        rules.write(f"layer\t{layer.getName()}\t{layer.getWidth() / dbu}\t{layer.getSpacing() / dbu}\n")
    for rule in block.getNonDefaultRules():
        for layer in routing_layers:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                rules.write(f"rule\t{rule.getName()}\t{layer.getName()}\t{layer_rule.getWidth() / dbu}"
                            f"\t{layer_rule.getSpacing() / dbu}\n")
    for name, (net, clock, depth, role, loads) in nets.items():
        rule = net.getNonDefaultRule()
        rules.write(f"net\t{name}\t{rule.getName() if rule else '-'}\n")
        load_text = ",".join(f"{kind}={count}" for kind, count in loads.items() if count)
        wire = net.getWire()
        if wire is None:
            report.write(f"{name}\t{clock}\t{depth}\t{role}\t{load_text}\t-\tunrouted\t0\t0\t0\t-\t0\n")
            continue
        boxes = pin_boxes(net)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    continue
                box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                width = min(box[2] - box[0], box[3] - box[1])
                pin, distance = nearest_pin(boxes, box)
                length = max(box[2] - box[0], box[3] - box[1]) - width
                report.write(f"{name}\t{clock}\t{depth}\t{role}\t{load_text}\t"
                             f"{path.rule.getName() if path.rule else '-'}\t{shape.layer.getName()}\t"
                             f"{width / dbu:.3f}\t{length / dbu:.3f}\t{int(distance <= margin)}\t{pin}\t"
                             f"{distance / dbu:.3f}\n")
    rules.close()
print(f"wires: {len(nets)} clock nets written", flush=True)
