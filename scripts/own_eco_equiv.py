#!/usr/bin/env python3
"""One register's next state in two netlists."""

import argparse
import random
import re
import shutil
import time
import tomllib
from pathlib import Path

from own_common import PLATFORM_DIR, ROOT, Checks, Missing, main_guard, need, run_status

REGISTER = "u_front.u_report.rpt_data[28]"
ASSUMPTION = "u_front.u_report.read_pointer=!15"
RTL_TOP = "top_report"
RTL_FILES = ["build/eco/src/rtl/top_report.sv", "build/eco/src/rtl/acq_clock_gate.sv"]
LIBERTY = PLATFORM_DIR / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SAMPLES = 1 << 20
TIMEOUT = 900


# Liberty groups and attributes
def liberty_groups(path):
    """The library as nested groups: (kind, arguments, attributes, subgroups)."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
                continue
            if tokens[position] != "(":
                raise Missing(f"{path}: unexpected '{tokens[position]}' after {name}")
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 1:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, groups

    attributes, groups = group_body()
    if position != len(tokens) or len(groups) != 1 or groups[0][0] != "library":
        raise Missing(f"{path}: not one library group")
    return groups[0]


def parse_function(text):
    """A Liberty function as a tree of ('var', name), ('const', bit), ('not', a) and ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise Missing(f"unbalanced Liberty function: {text}")
            position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Missing(f"unparsed Liberty function: {text}")
        while peek() == "'":
            position += 1
            node = ("not", node)
        return node

    # Bind inversion first, then XOR, then AND (also written as a space), then OR, as the Liberty format does
    def exclusive():
        nonlocal position
        node = factor()
        while peek() == "^":
            position += 1
            node = ("xor", node, factor())
        return node

    def conjunction():
        nonlocal position
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                position += 1
            node = ("and", node, exclusive())
        return node

    def disjunction():
        nonlocal position
        node = conjunction()
        while peek() in ("+", "|"):
            position += 1
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise Missing(f"unparsed Liberty function: {text}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values, mask=1):
    """The function on bit vectors held as integers, each bit one assignment."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


def read_cells(path):
    """Each cell's outputs and kind: logic with a function per output, or a state element (a cone leaf)."""
    cells = {}
    for kind, arguments, attributes, groups in liberty_groups(path)[3]:
        if kind != "cell":
            continue
        name = arguments[0]
        state = [group for group in groups if group[0] in ("ff", "latch", "statetable")]
        cell = {"outputs": {}, "inputs": set(), "state": None, "next_state": None, "scan_enable": set(),
                "sequential": bool(state) or "clock_gating_integrated_cell" in attributes}
        for group in groups:
            if group[0] == "pin" and group[2].get("direction") in ("input", "output", "inout"):
                pin = group[1][0]
                if group[2]["direction"] == "input":
                    cell["inputs"].add(pin)
                    continue
                if "three_state" in group[2] or group[2]["direction"] == "inout":
                    cell["outputs"][pin] = ("tristate", None)
                else:
                    function = group[2].get("function")
                    cell["outputs"][pin] = ("function", parse_function(function)) if function else ("state", None)
            elif group[0] in ("ff", "latch"):
                cell["state"] = tuple(group[1])
                if "next_state" in group[2]:
                    cell["next_state"] = parse_function(group[2]["next_state"])
            elif group[0] == "test_cell":
                cell["scan_enable"] = {inner[1][0] for inner in group[3] if inner[0] == "pin"
                                       and inner[2].get("signal_type") == "test_scan_enable"}
        cells[name] = cell
    if not cells:
        raise Missing(f"{path}: no cells")
    return cells


# Structural netlist
def register_name(instance):
    """A register by its RTL name: the instance less the suffix that synthesis gives its flip-flops."""
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", instance)


def constant_bits(text):
    width, base, digits = re.match(r"(\d+)'([bhdoBHDO])(\w+)", text).groups()
    if re.search(r"[xXzZ]", digits):
        raise Missing(f"an unknown or floating constant {text} in a netlist")
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_netlist(path, cells):
    """Instances, input ports and the driver of each net of a flat gate netlist of one module."""
    text = Path(need(path, "netlist")).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    tokens = [match.group(1) or match.group(2) for match in
              re.finditer(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|[A-Za-z_][\w$]*|\d+|\S)", text)]
    if tokens.count("module") != 1 or tokens.count("endmodule") != 1 or tokens[-1] != "endmodule":
        raise Missing(f"{path}: not a flat netlist of one module")
    position = tokens.index("module") + 1
    vectors, inputs, instances = {}, set(), {}

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise Missing(f"{path}: '{token}' expected, '{tokens[position]}' found after "
                          f"{' '.join(tokens[position - 3:position])}")
        position += 1

    def number_range():
        nonlocal position
        expect("[")
        high = int(tokens[position])
        position += 1
        low = high
        if tokens[position] == ":":
            low = int(tokens[position + 1])
            position += 2
        expect("]")
        return high, low

    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        """The nets of a connection, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                nets += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            return bits(token, *number_range())
        return bits(token, *vectors[token]) if token in vectors else [token]

    def add(name, instance):
        if name in instances:
            raise Missing(f"{path}: two instances or assigns named {name}")
        instances[name] = instance

    # Read the declarations, assigns and instances after the port list
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        position += 1
        if word in ("input", "output", "inout", "wire"):
            span = number_range() if tokens[position] == "[" else None
            while True:
                name = tokens[position]
                position += 1
                if span:
                    vectors[name] = span
                if word == "input":
                    inputs.update(bits(name, *span) if span else [name])
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif word == "assign":
            target = expression()
            expect("=")
            source = expression()
            expect(";")
            if len(target) != len(source):
                raise Missing(f"{path}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                add(f"assign:{left}", ("assign", {"A": right, "X": left}))
        else:
            if tokens[position] == "#":
                raise Missing(f"{path}: parameters on instance of {word}")
            name = tokens[position]
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = expression()
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            if word in cells:
                if any(len(nets) > 1 for nets in pins.values()):
                    raise Missing(f"{path}: a bus on a pin of {name} ({word})")
                pins = {pin: nets[0] for pin, nets in pins.items() if nets}
            add(name, (word, pins))

    # Find each net's driver among the standard cells and assigns, and note the nets of other blocks
    drivers, blocks = {}, {}
    for name, (cell, pins) in instances.items():
        if cell == "assign":
            outputs = {"X": pins["X"]}
        elif cell in cells:
            outputs = {pin: net for pin, net in pins.items() if pin in cells[cell]["outputs"]}
        else:
            for nets in pins.values():
                for net in nets:
                    blocks.setdefault(net, name)
            continue
        for pin, net in outputs.items():
            if net in drivers:
                raise Missing(f"{path}: net {net} has two drivers, {drivers[net][0]} and {name}")
            drivers[net] = (name, pin)
    registers = {}
    for name, (cell, _) in instances.items():
        if cell in cells and cells[cell]["sequential"]:
            leaf = register_name(name)
            if leaf in registers:
                raise Missing(f"{path}: {registers[leaf]} and {name} are both register {leaf}")
            registers[leaf] = name
    return {"path": path, "instances": instances, "inputs": inputs, "drivers": drivers, "blocks": blocks,
            "registers": registers}


def next_state_net(netlist, cells, register):
    """The net of the register's next state in functional mode, with scan enable at 0."""
    if register not in netlist["registers"]:
        raise Missing(f"{netlist['path']}: no register {register}")
    instance = netlist["registers"][register]
    cell_name, pins = netlist["instances"][instance]
    cell = cells[cell_name]
    if cell["next_state"] is None:
        raise Missing(f"{register} is a {cell_name}, which has no next-state function")

    # Find the one pin that the next state follows when every scan enable is 0
    functional = sorted(variables(cell["next_state"]) - cell["scan_enable"])
    held = dict.fromkeys(cell["scan_enable"], 0)
    assignments = [{pin: (code >> index) & 1 for index, pin in enumerate(functional)}
                   for code in range(1 << len(functional))]
    data = [pin for pin in functional
            if all(evaluate(cell["next_state"], {**held, **values}) == values[pin] for values in assignments)]
    if len(data) != 1 or data[0] not in pins:
        raise Missing(f"{register} ({cell_name}): its next state is not one data pin with scan enable at 0")
    return pins[data[0]], f"{instance} ({cell_name}, pin {data[0]})"


def cone(netlist, cells, register, names):
    """The next-state cone of a register, back to registers, clock gates and ports, in topological order."""
    net, source = next_state_net(netlist, cells, register)
    drivers, instances = netlist["drivers"], netlist["instances"]
    leaves, gates, done, active = {}, [], {}, set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in done:
            continue
        if current in ("1'b0", "1'b1"):
            done[current] = ("const", int(current[-1]))
            continue
        if current in netlist["inputs"] and current not in drivers:
            leaves[current] = current
            done[current] = ("leaf", current, False)
            continue
        if current not in drivers:
            block = netlist["blocks"].get(current)
            raise Missing(f"{netlist['path']}: net {current} in the cone is driven by "
                          + (f"block {block}, which is not a standard cell" if block else "nothing"))
        instance, pin = drivers[current]
        cell_name, pins = instances[instance]
        if cell_name == "assign":
            tree, inputs = ("var", "A"), {"A": pins["A"]}
        else:
            cell = cells[cell_name]
            kind, tree = cell["outputs"][pin]
            if kind == "tristate":
                raise Missing(f"{netlist['path']}: tri-state {instance} ({cell_name}) in the cone")
            if cell["sequential"]:
                # Name a state output by its register, and read an inverted state output as the leaf inverted
                leaf, inverted, state = register_name(instance), None, cell["state"] or ()
                if kind == "function" and state:
                    true, inverse = [("var", state[0])], [("not", ("var", state[0]))]
                    if len(state) > 1:
                        true.append(("not", ("var", state[1])))
                        inverse.append(("var", state[1]))
                    inverted = False if tree in true else True if tree in inverse else None
                if inverted is None:
                    leaf, inverted = f"{leaf}/{pin}", False
                leaves[current] = leaf
                done[current] = ("leaf", leaf, inverted)
                continue
            inputs = {name: pins.get(name) for name in sorted(variables(tree))}
            if None in inputs.values():
                raise Missing(f"{netlist['path']}: {instance} ({cell_name}) leaves input pins unconnected")
        if not expanded:
            if current in active:
                raise Missing(f"{netlist['path']}: combinational loop through net {current}")
            active.add(current)
            stack.append((current, True))
            stack.extend((child, False) for child in inputs.values() if child not in done)
            continue
        active.discard(current)
        done[current] = ("gate", tree, inputs, instance, cell_name)
        gates.append(current)

    # Check that every leaf names a register, clock gate or port of both netlists
    for leaf in leaves.values():
        base = leaf.split("/")[0]
        for other in names:
            if base not in other["registers"] and base not in other["inputs"]:
                raise Missing(f"leaf {leaf} of {register} in {netlist['path']} names no register or port of "
                              f"{other['path']}")
    return {"net": net, "source": source, "done": done, "gates": gates,
            "leaves": sorted(set(leaves.values()))}


def escaped(name):
    return f"\\{name} "


def cone_module(name, extracted, register, netlist_path):
    """The cone as a combinational module with one input per leaf."""
    done = extracted["done"]
    wires, lines = {}, []
    for net, entry in done.items():
        if entry[0] == "const":
            wires[net] = f"1'b{entry[1]}"
        elif entry[0] == "leaf":
            wires[net] = f"~{escaped(entry[1])}" if entry[2] else escaped(entry[1])
    for index, net in enumerate(extracted["gates"]):
        _, tree, inputs, instance, cell_name = done[net]
        wires[net] = f"w{index}"
        expression = verilog(tree, {pin: wires[child] for pin, child in inputs.items()})
        lines.append(f"  wire w{index} = {expression};  // {instance} ({cell_name}) drives {net}")
    ports = [f"  input {escaped(leaf)}," for leaf in extracted["leaves"]]
    return "\n".join([f"// Next-state cone of {register} in {netlist_path}",
                      f"// Generated by scripts/own_eco_equiv.py from the netlist and the Liberty functions",
                      f"module {name} (", *ports, "  output next_state", ");",
                      *lines, f"  assign next_state = {wires[extracted['net']]};", "endmodule", ""])


# Assumptions on register buses
def parse_assumption(text, netlists):
    """NAME=!VALUE as the bus's bits, most significant first, and the excluded value."""
    found = re.fullmatch(r"([\w.\[\]]+)=!(\d+)", text)
    if not found:
        raise Missing(f"assumption '{text}' is not NAME=!VALUE")
    name, value = found.group(1), int(found.group(2))
    widths = []
    for netlist in netlists:
        indices = sorted(int(match.group(1)) for register in netlist["registers"]
                         for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", register)] if match)
        if not indices or indices != list(range(len(indices))):
            raise Missing(f"{netlist['path']}: {name} is not a register bus from bit 0 ({indices})")
        widths.append(len(indices))
    if len(set(widths)) != 1 or value >= 1 << widths[0]:
        raise Missing(f"{name}: widths {widths} in the two netlists, value {value}")
    return {"name": name, "value": value, "width": widths[0],
            "bits": [f"{name}[{bit}]" for bit in reversed(range(widths[0]))]}


def miter(inputs, cones, assumptions, top, assumed):
    """Both cones on shared inputs, asserted equal, with or without the assumptions."""
    lines = [f"module {top} ("]
    lines += [f"  input {escaped(name)}{',' if index < len(inputs) - 1 else ''}" for index, name in enumerate(inputs)]
    lines += [");", "  wire final_next;", "  wire synth_next;"]
    for label in ("final", "synth"):
        connections = [f".{escaped(name)}({escaped(name)})" for name in cones[label]["leaves"]]
        connections.append(f".next_state({label}_next)")
        lines.append(f"  cone_{label} u_cone_{label} ({', '.join(connections)});")
    lines.append("  always @* begin")
    if assumed:
        for assumption in assumptions:
            bus = ", ".join(escaped(bit) for bit in assumption["bits"])
            lines.append(f"    assume ({{{bus}}} != {assumption['width']}'d{assumption['value']});")
    lines += ["    assert (final_next == synth_next);", "  end", "endmodule", ""]
    return "\n".join(lines)


def prove(out, name, files, top, inputs, assumptions):
    """Yosys's SAT proof of the miter's assertion: True, or the counterexample's input values."""
    script = (f"read_verilog -sv -formal {' '.join(str(path) for path in files)}; prep -top {top}; flatten; "
              f"chformal -lower; select -assert-count 1 t:$assert; select -assert-count {assumptions} t:$assume; "
              f"sat -prove-asserts -set-assumes -show-inputs -timeout {TIMEOUT}")
    log = out / f"{name}.log"
    code, output = run_status(["yosys", "-p", script], log, timeout=TIMEOUT + 60)
    if code != 0 or "End of script." not in output:
        raise Missing(f"Yosys exited {code} on {name}, see {log}")
    if re.search(r"^Warning:", output, re.M):
        raise Missing(f"Yosys warned on {name}, see {log}")
    proved = output.count("SAT proof finished - no model found: SUCCESS!")
    refuted = output.count("SAT proof finished - model found: FAIL!")
    if proved + refuted != 1:
        raise Missing(f"{name} gave no verdict (a time-out or an unparsed log), see {log}")
    if proved:
        return True

    # Read the counterexample's table of inputs
    table = output.split("model found: FAIL!")[1]
    model = {match.group(1): int(match.group(2), 2)
             for match in re.finditer(r"^\s*\\(\S+)\s+\S+\s+\S+\s+([01]+)\s*$", table, re.M)}
    if set(model) != set(inputs):
        raise Missing(f"the counterexample of {name} does not give every input, see {log}")
    return model


def cone_value(extracted, values, mask=1):
    """The cone's next state for leaf values held as bit vectors, each bit one assignment."""
    nets = {}
    for net, entry in extracted["done"].items():
        if entry[0] == "const":
            nets[net] = mask if entry[1] else 0
        elif entry[0] == "leaf":
            nets[net] = values[entry[1]] ^ (mask if entry[2] else 0)
    for net in extracted["gates"]:
        _, tree, inputs, _, _ = extracted["done"][net]
        nets[net] = evaluate(tree, {pin: nets[child] for pin, child in inputs.items()}, mask)
    return nets[extracted["net"]]


def bus_value(values, assumption, single=False):
    """The bus as an integer per assignment (single) or a mask of assignments where it holds the value."""
    if single:
        return sum(values[bit] << (assumption["width"] - 1 - index) for index, bit in enumerate(assumption["bits"]))
    mask = -1
    for index, bit in enumerate(assumption["bits"]):
        wanted = (assumption["value"] >> (assumption["width"] - 1 - index)) & 1
        mask &= values[bit] if wanted else ~values[bit]
    return mask


# Reachable values in the RTL
PROPERTY = """\
// Property on one register of {top}, bound into it
// Generated by scripts/own_eco_equiv.py
module own_reach_property #(parameter int WIDTH = 1) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] bound
);
  logic started = 1'b0;

  // Hold reset until the first clock edge, then check every step
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert ({condition});
  end
endmodule

bind {top} own_reach_property #(.WIDTH({width})) u_reach_property (
  .clk({clock}), .rst_n({reset}), .value({signal}), .bound({bound}));
"""


def rtl_proof(out, name, files, top, condition, assumption, options):
    """One property run in sby: its status word (PASS or FAIL) and the line that reports a failed assertion."""
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    signal = assumption["name"].split(".")[-1]
    prop = folder / "property.sv"
    prop.write_text(PROPERTY.format(top=top, condition=condition, width=assumption["width"], clock=options.rtl_clock,
                                    reset=options.rtl_reset, signal=signal, bound=options.rtl_bound))
    sources = [Path(path) for path in files] + [prop]
    # Cut the clock gate cells free and run multiclock, because a gated clock is a derived clock
    (folder / "check.sby").write_text("\n".join([
        "[options]", "mode prove", "multiclock on", f"timeout {TIMEOUT}", "",
        "[engines]", "abc pdr", "",
        "[script]", f"read_liberty -lib {options.liberty}",
        f"read_slang {' '.join(path.name for path in sources)} --top {top}",
        f"prep -top {top}", "cutpoint -blackbox", "",
        "[files]", *[str(path.resolve()) for path in sources], ""]))
    code, output = run_status(["sby", "-f", "-d", folder / "run", folder / "check.sby"], folder / "sby.log",
                              timeout=TIMEOUT + 60)
    status_path = folder / "run" / "status"
    status = status_path.read_text().split()[0] if status_path.exists() else "ERROR"
    if (status, code) not in (("PASS", 0), ("FAIL", 2)):
        raise Missing(f"sby ended {status} (exit {code}) on {name}, see {folder / 'sby.log'}")
    failed = re.search(r"failed assertion .* at (\S+)", output)
    return status, failed.group(1) if failed else ""


def raised_copy(path, parameter, folder):
    """A copy of the RTL with the bound parameter raised by one."""
    text = Path(path).read_text()
    pattern = re.compile(rf"(\b{re.escape(parameter)}\s*=\s*)(\d+)'d(\d+)")
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise Missing(f"{path}: {parameter} = N'dV found {len(matches)} times")
    copy = folder / Path(path).name
    folder.mkdir(parents=True, exist_ok=True)
    copy.write_text(pattern.sub(lambda match: f"{match.group(1)}{match.group(2)}'d{int(match.group(3)) + 1}", text))
    return copy


def main():
    with open(ROOT / "signoff" / "acq_top_eco.toml", "rb") as handle:
        files = tomllib.load(handle).get("files", {})
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", default=str(Path(files.get("def", "missing.def")).with_suffix(".v")),
                        help="final netlist (default: the .v beside the ECO sign-off's DEF)")
    parser.add_argument("--synth", default=files.get("synth", "missing.v"), help="resynthesised netlist")
    parser.add_argument("--register", default=REGISTER)
    parser.add_argument("--assume", action="append", help=f"NAME=!VALUE, repeatable (default {ASSUMPTION})")
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--rtl", nargs="+", default=RTL_FILES, help="RTL of the module that holds the buses, first")
    parser.add_argument("--rtl-top", default=RTL_TOP)
    parser.add_argument("--rtl-clock", default="clk")
    parser.add_argument("--rtl-reset", default="rst_n", help="active-low reset of that module")
    parser.add_argument("--rtl-bound", default="LAST_ENTRY", help="parameter that bounds the buses")
    parser.add_argument("--no-assumption", action="store_true",
                        help="prove the cones equal on every assignment, for a register that sign-off leaves undecided")
    parser.add_argument("--out", default=str(ROOT / "build" / "own_eco" / "equiv"))
    options = parser.parse_args()
    if options.no_assumption and options.assume:
        parser.error("--no-assumption and --assume exclude each other")
    options.assume = [] if options.no_assumption else (options.assume or [ASSUMPTION])
    checks = Checks("own_eco_equiv")
    main_guard(checks, lambda: compare(options, checks))


def compare(options, checks):
    started = time.monotonic()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(out / "rtl", ignore_errors=True)
    for stale in [*out.glob("*.v"), *out.glob("*.log"), out / "counterexample.txt"]:
        stale.unlink(missing_ok=True)

    # Read the cells and both netlists
    cells = read_cells(need(options.liberty, "standard-cell Liberty"))
    checks.log(f"{len(cells)} cells in {options.liberty}")
    final = read_netlist(need(ROOT / options.final, "final netlist"), cells)
    synth = read_netlist(need(ROOT / options.synth, "resynthesised netlist"), cells)
    for netlist in (final, synth):
        blocks = sorted({cell for cell, _ in netlist["instances"].values()} - set(cells) - {"assign"})
        checks.log(f"{netlist['path']}: {len(netlist['instances'])} instances, {len(netlist['registers'])} "
                   f"state elements, other blocks {', '.join(blocks) or 'none'}")

    # Extract both cones and write them as modules
    cones = {}
    for label, netlist in (("final", final), ("synth", synth)):
        cones[label] = cone(netlist, cells, options.register, (final, synth))
        (out / f"cone_{label}.v").write_text(cone_module(f"cone_{label}", cones[label], options.register,
                                                          netlist["path"]))
        checks.log(f"{label} cone: {len(cones[label]['gates'])} gates and {len(cones[label]['leaves'])} leaves "
                   f"from {cones[label]['source']}")
    for label, other in (("final", "synth"), ("synth", "final")):
        alone = sorted(set(cones[label]["leaves"]) - set(cones[other]["leaves"]))
        checks.log(f"leaves only in the {label} cone: {', '.join(alone) or 'none'}")

    # Write the miters on every leaf and every bit of the assumed buses
    # A leaf is one input for both cones, which stands only where the two netlists' registers of that name agree.
    assumptions = [parse_assumption(text, (final, synth)) for text in options.assume]
    inputs = sorted(set(cones["final"]["leaves"]) | set(cones["synth"]["leaves"])
                    | {bit for assumption in assumptions for bit in assumption["bits"]})
    (out / "miter.v").write_text("\n".join(["// Miters of the two cones", "// Generated by scripts/own_eco_equiv.py",
                                            miter(inputs, cones, assumptions, "miter_assumed", True),
                                            miter(inputs, cones, assumptions, "miter_free", False)]))
    files = [out / "cone_final.v", out / "cone_synth.v", out / "miter.v"]
    stated = " and ".join(f"{assumption['name']} != {assumption['value']}" for assumption in assumptions)
    where = f"where {stated}" if assumptions else "on every assignment"

    # Evaluate both cones on random assignments
    generator = random.Random(1)
    mask = (1 << SAMPLES) - 1
    values = {name: generator.getrandbits(SAMPLES) for name in inputs}
    differ = cone_value(cones["final"], values, mask) ^ cone_value(cones["synth"], values, mask)
    allowed = differ
    for assumption in assumptions:
        allowed &= ~bus_value(values, assumption)
    counted = (f"{bin(differ).count('1')} of {SAMPLES} random assignments differ, "
               f"{bin(allowed).count('1')} of them {where}")
    checks.log(counted)

    # Prove the cones equal under the assumptions
    result = prove(out, "proof_assumed", files, "miter_assumed", inputs, len(assumptions))
    checks.check(f"{options.register} equal", result is True and allowed == 0,
                 f"equal {where}" if result is True and allowed == 0 else
                 f"differ {where if assumptions else 'somewhere'}: "
                 + (format_model(result, assumptions) if result is not True else counted))

    # With no assumption the proof above is the whole check
    if not assumptions:
        checks.log(f"run time {time.monotonic() - started:.1f} s, results in {out}")
        return

    # Show that they differ without the assumptions
    result = prove(out, "proof_free", files, "miter_free", inputs, 0)
    if result is True:
        checks.check(f"{options.register} differs without the assumption", False,
                     f"equal without it too, so the comparison is not seen to fail here ({counted})")
    else:
        (out / "counterexample.txt").write_text("".join(f"{name} {value}\n" for name, value in sorted(result.items())))
        final_bit, synth_bit = cone_value(cones["final"], result), cone_value(cones["synth"], result)
        checks.check(f"{options.register} differs without the assumption", final_bit != synth_bit,
                     f"for example at {format_model(result, assumptions)}: final {final_bit}, resynthesised "
                     f"{synth_bit} (Liberty functions); {counted}")

    # Prove in the RTL that the assumed values are never reached, and refute two bad inputs
    rtl = [need(ROOT / path, "RTL file") for path in options.rtl]
    for assumption in assumptions:
        signal = assumption["name"].split(".")[-1]
        excluded = f"value != {assumption['width']}'d{assumption['value']}"
        raised = [raised_copy(rtl[0], options.rtl_bound, out / "rtl" / "raised")] + rtl[1:]
        runs = [("bound", rtl, "value <= bound", "PASS", f"{signal} <= {options.rtl_bound} from reset"),
                ("excluded", rtl, excluded, "PASS", f"{signal} != {assumption['value']} from reset"),
                ("bad_bound", rtl, "value <= bound - 1", "FAIL", f"{signal} <= {options.rtl_bound} - 1 refuted"),
                ("bad_copy", raised, excluded, "FAIL",
                 f"{signal} != {assumption['value']} refuted with {options.rtl_bound} raised by one")]
        for name, sources, condition, wanted, detail in runs:
            status, where = rtl_proof(out / "rtl", f"{signal}_{name}", sources, options.rtl_top, condition,
                                      assumption, options)
            checks.check(f"rtl {options.rtl_top} {signal} {name}", status == wanted,
                         f"{detail}: {status}" + (f" at {where}" if where else "") + f", expected {wanted}")
    checks.log(f"run time {time.monotonic() - started:.1f} s, results in {out}")


def format_model(model, assumptions):
    """An assignment as the assumed buses' values and the other inputs that are 1."""
    buses = [f"{assumption['name']} = {bus_value(model, assumption, single=True)}" for assumption in assumptions]
    bits = {bit for assumption in assumptions for bit in assumption["bits"]}
    ones = sorted(name for name, value in model.items() if value and name not in bits)
    return ", ".join(buses + [f"at 1: {', '.join(ones) or 'none'}"])


if __name__ == "__main__":
    main()
