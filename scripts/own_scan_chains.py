#!/usr/bin/env python3
"""Scan chain membership of both levels."""

import argparse
import fnmatch
import re
from collections import Counter
from pathlib import Path

from own_common import BUILD, CORNERS, PLATFORM_DIR, ROOT, Checks, Missing, main_guard, need, signoff_config

# The specification's chain limit, in flip-flops
MAX_LENGTH = 1200
PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
SCAN_ENABLE_PORT = "scan_en"
RESET_PORT = "rst_core_n"
PARTITION = "acq_part"
SHOWN = 40


def read_cells(path):
    """Kit cells from Liberty: sequential kind, pin directions, functions, scan pins and asynchronous pins."""
    cells = {}
    cell = pin = None
    test_cell = False
    in_register = False
    depth = 0
    for line in need(path, "standard-cell Liberty").read_text().splitlines():
        text = line.strip()
        found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if found and depth == 1:
            cell = cells.setdefault(found.group(1), {"kind": None, "gate": False, "pins": {}, "functions": {},
                                                     "scan": {}, "asynchronous": set()})
        elif cell is not None:
            if depth == 2 and re.match(r"(ff|latch)\s*\(", text) and not cell["gate"]:
                cell["kind"] = "flop" if text.startswith("ff") else "latch"
                in_register = True
            elif depth == 2 and text.startswith("clock_gating_integrated_cell"):
                cell["gate"] = True
                cell["kind"] = None
            elif depth == 2 and text.startswith("test_cell"):
                test_cell = True
            # The register's clear and preset name its asynchronous pins, such as RESET_B in "RESET_B'"
            control = re.match(r"(clear|preset)\s*:\s*\"([^\"]*)\"", text)
            if control and in_register and depth == 3:
                cell["asynchronous"].update(re.findall(r"[A-Za-z_]\w*", control.group(2)))
            found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if found and depth == (3 if test_cell else 2):
                pin = found.group(1)
                if not test_cell:
                    cell["pins"][pin] = "input"
            direction = re.match(r"direction\s*:\s*\"?(\w+)", text)
            if direction and pin and depth == 3 and not test_cell:
                cell["pins"][pin] = direction.group(1)
            function = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if function and pin and depth == 3 and not test_cell:
                cell["functions"][pin] = function.group(1).replace(" ", "")
            # The test cell's pin types name the scan input and enable of a scan flip-flop
            signal = re.match(r"signal_type\s*:\s*\"?(\w+)", text)
            if signal and pin and depth == 4 and test_cell:
                cell["scan"][signal.group(1)] = pin
        depth += text.count("{") - text.count("}")
        if depth <= (3 if test_cell else 2):
            pin = None
        if depth <= 2:
            test_cell = False
            in_register = False
        if depth <= 1:
            cell = None
    if not any(entry["kind"] == "flop" and entry["scan"].get("test_scan_in") for entry in cells.values()):
        raise Missing(f"no scan flip-flop found in {path}")
    return cells


def repeater(entry):
    """Input, output and inversion of a buffer or inverter, or None for any other cell."""
    inputs = [pin for pin, direction in entry["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in entry["pins"].items() if direction == "output"]
    if entry["kind"] or entry["gate"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[()]", "", entry["functions"].get(outputs[0], ""))
    if function == inputs[0]:
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return inputs[0], outputs[0], True
    return None


def read_def(path):
    """Components with their masters, port directions and the pins on each net."""
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = None
    header = False
    with open(need(path, "DEF"), errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = None
                continue
            if words[0] == "-":
                statement = words[1].replace("\\", "")
                header = True
                if section == "COMPONENTS":
                    components[statement] = words[2]
                elif section == "NETS":
                    nets[statement] = []
            if section == "PINS" and statement:
                found = re.search(r"\+ DIRECTION (\w+)", line)
                if found:
                    ports[statement] = found.group(1)
            elif section == "NETS" and header:
                # The connections end at the first property (+) or at the statement's end
                connections = line.split(" +")[0].split(";")[0]
                nets[statement] += [(cell.replace("\\", ""), pin.replace("\\", ""))
                                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
                if " +" in line or ";" in line:
                    header = False
    if not components or not nets:
        raise Missing(f"{path} holds no COMPONENTS or no NETS")
    return components, ports, nets


class Level:
    """One level's netlist as read from its DEF, with the kit's cell kinds."""

    def __init__(self, def_path, cells, latch_names):
        self.components, self.ports, nets = read_def(def_path)
        self.cells = cells
        self.latch_names = latch_names
        self.net_of = {}
        self.loads = {}
        self.drivers = {}
        self.sources = {}
        for net, connections in nets.items():
            for cell, pin in connections:
                self.net_of[(cell, pin)] = net
                if cell == "PIN":
                    if self.ports.get(pin) != "INPUT":
                        self.loads.setdefault(net, []).append((cell, pin))
                    else:
                        self.drivers.setdefault(net, []).append((cell, pin))
                elif self.direction(cell, pin) != "output":
                    self.loads.setdefault(net, []).append((cell, pin))
                else:
                    self.drivers.setdefault(net, []).append((cell, pin))
        unknown = sorted({master for master in self.components.values() if master not in cells
                          and master.startswith("sg13g2_")})
        if unknown:
            raise Missing(f"{def_path} uses cells that the Liberty lacks: {unknown[:5]}")

    def master(self, cell):
        return self.components.get(cell, "")

    def entry(self, cell):
        return self.cells.get(self.master(cell))

    def direction(self, cell, pin):
        entry = self.entry(cell)
        if entry is None:
            return "output" if PORT.match(pin) and PORT.match(pin).group(1) == "out" else "input"
        return entry["pins"].get(pin, "input")

    def kind(self, cell):
        """flop, listed latch, other latch, or None."""
        entry = self.entry(cell)
        if entry is None or entry["kind"] is None:
            return None
        if entry["kind"] == "flop":
            return "flop"
        return "latch" if any(fnmatch.fnmatch(cell, name) for name in self.latch_names) else "other latch"

    def scan_pin(self, cell, kind):
        """A flip-flop's scan input (test_scan_in) or enable (test_scan_enable), or None."""
        entry = self.entry(cell)
        return entry["scan"].get(kind) if entry else None

    def outputs(self, cell):
        entry = self.entry(cell)
        return [pin for pin, direction in entry["pins"].items() if direction == "output"]

    def source(self, net, depth=0):
        """What drives a net: logic, constant (a tie cell, or gates whose every input is constant) or open."""
        if net is None or not self.drivers.get(net):
            return "open"
        if net in self.sources:
            return self.sources[net]
        if depth > 64:
            raise Missing(f"net {net} lies over 64 gates behind its source")
        cell, _ = self.drivers[net][0]
        entry = self.entry(cell) if cell != "PIN" else None
        if entry is None or entry["kind"] or entry["gate"]:
            found = "logic"
        else:
            inputs = [pin for pin, direction in entry["pins"].items() if direction == "input"]
            found = "constant"
            if any(self.source(self.net_of.get((cell, pin)), depth + 1) == "logic" for pin in inputs):
                found = "logic"
        self.sources[net] = found
        return found

    def reset_of(self, cell):
        """A flip-flop's asynchronous pins with their nets and sources."""
        entry = self.entry(cell)
        pins = sorted(entry["asynchronous"]) if entry else []
        return [(pin, self.net_of.get((cell, pin)), self.source(self.net_of.get((cell, pin)))) for pin in pins]

    def reach(self, net):
        """Every load behind a net through buffers and inverters, each with the inversions before it."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.loads.get(current, []):
                entry = self.entry(cell) if cell != "PIN" else None
                through = repeater(entry) if entry else None
                if through and pin == through[0]:
                    after = self.net_of.get((cell, through[1]))
                    if after:
                        pending.append((after, inversions + through[2]))
                    continue
                found.append((cell, pin, inversions))
        return found

    def stops(self, net):
        """Chain elements fed by a net, each with the inversions before it."""
        found = []
        for cell, pin, inversions in self.reach(net):
            if cell == "PIN":
                if PORT.match(pin) and PORT.match(pin).group(1) == "out":
                    found.append(("port", pin, inversions))
                continue
            if self.entry(cell) is None:
                inner = PORT.match(pin)
                if inner and inner.group(1) == "in":
                    found.append(("partition", cell, inversions, int(inner.group(2))))
                continue
            kind = self.kind(cell)
            if kind == "flop" and pin == self.scan_pin(cell, "test_scan_in"):
                found.append(("flop", cell, inversions))
            elif kind == "latch" and pin == "D":
                found.append(("latch", cell, inversions))
        return found

    def trace(self, chain):
        """Elements from scan_in[chain] up to the scan output, and the end: a port or a fault."""
        elements = []
        visited = set()
        net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
        inversions = 0
        while net is not None:
            found = self.stops(net)
            if not found:
                return elements, inversions, f"broken after {elements[-1][1] if elements else 'the port'}, net {net}"
            if len(found) > 1:
                return elements, inversions, f"forks at net {net} into {[stop[:2] for stop in found]}"
            stop = found[0]
            inversions += stop[2]
            if stop[0] == "port":
                return elements, inversions, stop[1]
            key = stop[:2] if stop[0] != "partition" else (stop[1], stop[3])
            if key in visited:
                return elements, inversions, f"loops back to {stop[1]}"
            visited.add(key)
            if stop[0] == "partition":
                elements.append(("partition", stop[1], stop[3]))
                net = self.net_of.get((stop[1], f"scan_out[{stop[3]}]"))
                continue
            elements.append((stop[0], stop[1], self.master(stop[1])))
            outputs = [pin for pin in self.outputs(stop[1]) if self.net_of.get((stop[1], pin))]
            if len(outputs) > 1:
                # A flip-flop with both outputs continues on whichever leads on, Q_N counting as an inversion
                ahead = [pin for pin in outputs if self.stops(self.net_of[(stop[1], pin)])]
                if len(ahead) != 1:
                    return elements, inversions, f"{stop[1]} continues on {len(ahead)} outputs"
                inversions += ahead[0].endswith("_N")
                outputs = ahead
            net = self.net_of.get((stop[1], outputs[0])) if outputs else None
        return elements, inversions, f"broken after {elements[-1][1] if elements else 'the port'}, no net"


def judge_end(level_data, elements, partition_ends):
    """Whether a chain's last flip-flop has a reset driven by logic, its line's detail and the flip-flop's name."""
    if not elements:
        return False, "no element on the chain", None
    kind, name, detail = elements[-1]
    if kind == "partition":
        inner = partition_ends.get(detail)
        if inner is None:
            return False, f"ends in {name} chain {detail}, whose end is unknown", None
        reset = level_data.source(level_data.net_of.get((name, RESET_PORT)))
        return (inner[0] and reset == "logic",
                f"ends in {name} chain {detail} on {inner[2]}, {'passed' if inner[0] else 'failed'} in {PARTITION}; "
                f"its {RESET_PORT} pin is driven by {reset}", f"{name}/{inner[2]}")
    if kind != "flop":
        return False, f"ends on {kind} {name} ({detail}), not on a flip-flop", name
    resets = level_data.reset_of(name)
    if not resets:
        return False, f"ends on {name} ({detail}), which has no asynchronous pin", name
    sources = [source for _, _, source in resets]
    pins = ", ".join(f"{pin} on {net or 'no net'} ({source})" for pin, net, source in resets)
    return "logic" in sources and "open" not in sources, f"ends on {name} ({detail}), {pins}", name


def check_level(checks, level, level_data, partition_lengths, out_dir, partition_ends=None):
    """Trace every chain of a level and judge its length, end and membership; return the lengths and ends."""
    chains = sorted(int(PORT.match(name).group(2)) for name, direction in level_data.ports.items()
                    if PORT.match(name) and PORT.match(name).group(1) == "in" and direction == "INPUT")
    outputs = sorted(int(PORT.match(name).group(2)) for name in level_data.ports
                     if PORT.match(name) and PORT.match(name).group(1) == "out")
    if not chains or chains != outputs:
        raise Missing(f"{level}: scan inputs {chains} and outputs {outputs} do not pair up")
    lengths = {}
    ends = {}
    members = Counter()
    partitions = Counter()
    table = out_dir / f"{level}_chains.tsv"
    with open(table, "w") as rows:
        rows.write("chain\tposition\tkind\tname\tdetail\n")
        for chain in chains:
            elements, inversions, end = level_data.trace(chain)
            flops = sum(1 for kind, _, _ in elements if kind == "flop")
            latches = sum(1 for kind, _, _ in elements if kind == "latch")
            inner = [(name, index) for kind, name, index in elements if kind == "partition"]
            length = flops
            for name, index in inner:
                if index not in partition_lengths:
                    raise Missing(f"{level} chain {chain} passes through {name} chain {index}, whose length is unknown")
                length += partition_lengths[index]
            for position, (kind, name, detail) in enumerate(elements):
                rows.write(f"{chain}\t{position}\t{kind}\t{name}\t{detail}\n")
            members.update(name for kind, name, _ in elements if kind != "partition")
            partitions.update(inner)
            lengths[chain] = length

            # Judge the path and the length of the chain
            ended = end == f"scan_out[{chain}]"
            through = f", through {' '.join(f'{name}:{index}' for name, index in inner)}" if inner else ""
            checks.check(f"{level} chain {chain} traced", ended,
                         f"scan_in[{chain}] to {end}: {flops} flip-flops, {latches} of the listed latches, "
                         f"{inversions} inversions{through}")
            checks.check(f"{level} chain {chain} length", 0 < length <= MAX_LENGTH,
                         f"{length} flip-flops, limit {MAX_LENGTH}")

            # Judge the last flip-flop, whose reset makes scan_out known after reset
            ends[chain] = judge_end(level_data, elements, partition_ends or {})
            checks.check(f"{level} chain {chain} end", *ends[chain][:2])
    checks.log(f"{level}: chain elements in order in {table}")

    # Each chain of each partition lies on exactly one chain of the top
    blocks = sorted(name for name, master in level_data.components.items() if master == PARTITION)
    if blocks and not partition_lengths:
        raise Missing(f"{level} holds partitions {blocks}, but no partition chains were traced")
    expected = {(cell, index) for cell in blocks for index in partition_lengths}
    if expected or partitions:
        missing = sorted(expected - set(partitions))
        twice = sorted(key for key, count in partitions.items() if count > 1)
        checks.check(f"{level} partition chains", not missing and not twice,
                     f"{len(partitions)} of {len(expected)} partition chains on a chain, none on {missing[:8]}, "
                     f"on two {twice[:8]}")

    # Every flip-flop and listed latch lies on exactly one chain
    judged = {name: level_data.master(name) for name in level_data.components
              if level_data.kind(name) in ("flop", "latch")}
    others = sorted(name for name in level_data.components if level_data.kind(name) == "other latch")
    unchained = sorted(name for name in judged if name not in members)
    twice = sorted(name for name, count in members.items() if count > 1)
    plain = sorted(name for name in judged if level_data.kind(name) == "flop"
                   and not level_data.scan_pin(name, "test_scan_in"))
    listing = out_dir / f"{level}_unchained.txt"
    listing.write_text("".join(f"{name}\t{judged[name]}\n" for name in unchained))
    for name in unchained[:SHOWN]:
        checks.log(f"{level}: on no chain: {name} ({judged[name]})")
    if len(unchained) > SHOWN:
        checks.log(f"{level}: {len(unchained) - SHOWN} more on no chain, listed in {listing}")
    if others:
        checks.log(f"{level}: {len(others)} latches that the configuration does not list, not judged: {others[:5]}")
    counts = Counter(kind for kind in map(level_data.kind, judged))
    checks.check(f"{level} sequential cells on a chain", bool(judged) and not unchained and not twice,
                 f"{counts['flop']} flip-flops ({len(plain)} without a scan input) and {counts['latch']} listed "
                 f"latches, {len(judged) - len(unchained)} on a chain, {len(unchained)} on none {unchained[:8]}, "
                 f"{len(twice)} on two")

    # Every chained flip-flop shifts when scan_en is high
    # Its scan enable must be reached from the scan_en port through buffers and an even number of inverters.
    enable_net = level_data.net_of.get(("PIN", SCAN_ENABLE_PORT))
    if enable_net is None:
        raise Missing(f"{level}: no {SCAN_ENABLE_PORT} port with a net")
    enabled = {(cell, pin): inversions for cell, pin, inversions in level_data.reach(enable_net)}
    chained_flops = [name for name in members if level_data.kind(name) == "flop"]
    cut_off = sorted(name for name in chained_flops
                     if enabled.get((name, level_data.scan_pin(name, "test_scan_enable")), 1) % 2)
    blocks_cut_off = [cell for cell in blocks if enabled.get((cell, SCAN_ENABLE_PORT), 1) % 2]
    checks.check(f"{level} scan enables", bool(chained_flops) and not cut_off and not blocks_cut_off,
                 f"{len(chained_flops) - len(cut_off)} of {len(chained_flops)} chained flip-flops take "
                 f"{SCAN_ENABLE_PORT} on their scan enable, {len(cut_off)} do not {cut_off[:8]}"
                 + (f"; {len(blocks) - len(blocks_cut_off)} of {len(blocks)} partitions take it on their "
                    f"{SCAN_ENABLE_PORT} pin {blocks_cut_off}" if blocks else ""))
    return lengths, ends


def def_of(level, stage, override, config_path):
    """The DEF to read: the one given, the placed one, or the final one that the configuration names."""
    if override:
        return need(override, f"{level} DEF")
    if stage == "place":
        return need(ROOT / "build" / "flow" / level / "3_place.def", f"{level} placed DEF")
    files = signoff_config(level, config_path).get("files", {})
    if "def" not in files:
        raise Missing(f"{config_path or f'signoff/{level}.toml'} names no def under [files]")
    return need(ROOT / files["def"], f"{level} final DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("place", "final"), default="final",
                        help="placed layouts (build/flow/LEVEL/3_place.def) or the final ones that signoff/ names")
    parser.add_argument("--levels", nargs="+", choices=("acq_part", "acq_top"), default=["acq_part", "acq_top"],
                        help="levels to check (default both); the top's chains through the partitions need both")
    parser.add_argument("--part-def", help="partition DEF in place of the stage's")
    parser.add_argument("--top-def", help="top DEF in place of the stage's")
    parser.add_argument("--top-config", help="the top's sign-off configuration (default signoff/acq_top.toml)")
    parser.add_argument("--out", default=str(BUILD / "chains"), help="output folder")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    checks = Checks("chains")

    def body():
        out_dir.mkdir(parents=True, exist_ok=True)
        cells = read_cells(PLATFORM_DIR / "lib" / f"sg13g2_stdcell_{CORNERS['typ']['cells']}.lib")
        setups = {"acq_part": (arguments.part_def, None), "acq_top": (arguments.top_def, arguments.top_config)}
        partition_lengths = {}
        partition_ends = {}
        for level in ("acq_part", "acq_top"):
            if level not in arguments.levels:
                continue
            def_override, config_path = setups[level]
            def_path = def_of(level, arguments.stage, def_override, config_path)

            # Lockup latches are chain elements, named in the configuration's [[allow]] list of latches
            latch_names = [name for entry in signoff_config(level, config_path).get("allow", [])
                           if entry.get("what") == "latch" for name in entry.get("names", [])]
            checks.log(f"{level}: reading {def_path}; listed latches {latch_names}, chain limit {MAX_LENGTH}")
            level_data = Level(def_path, cells, latch_names)
            lengths, ends = check_level(checks, level, level_data, partition_lengths, out_dir, partition_ends)
            checks.log(f"{level}: chain lengths {lengths}")
            if level == "acq_part":
                partition_lengths = lengths
                partition_ends = ends

    main_guard(checks, body)


if __name__ == "__main__":
    main()
