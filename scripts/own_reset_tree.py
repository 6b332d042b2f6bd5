#!/usr/bin/env python3
"""Core reset tree of the partition."""

import argparse
import math
from collections import Counter
from pathlib import Path

from own_common import BUILD, CORNERS, PLATFORM_DIR, ROOT, Checks, Missing, layout_of, main_guard, need, run
from own_scan_chains import read_cells, read_def, repeater

LEVEL = "acq_part"
RESULTS = ROOT / "build" / "flow" / LEVEL / "orfs" / "results" / "ihp-sg13g2" / LEVEL / "base"
PREFIX = "reset_tree_"
RESET_PIN = "RESET_B"
MODES = ("func", "shift")

# The specification's limits, and the share of slew that sign-off reads above the flow's extraction on long wires
MAX_FANOUT = 8
DATA_TRANSITION_NS = 0.9
SIGNOFF_SLEW_EXCESS = 0.12

# Timing session, one mode and corner
SESSION_TCL = r"""
set out [open $::env(OWN_RESULTS) w]
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
read_spef $::env(OWN_SPEF)

# Tree nets, their sinks and the root's driver
set buffers $::env(OWN_BUFFERS)
set sinks {}
set worst_slew 0.0
foreach name $::env(OWN_NETS) {
  set net [get_nets $name]
  if {$net eq ""} {
    error "reset tree: net $name not found"
  }
  foreach pin [get_pins -of_objects $net] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "input" && [get_name [get_cells -of_objects $pin]] ni $buffers} {
      lappend sinks $pin
    }
  }
}
set root_pin [get_pins -of_objects [get_nets [lindex $::env(OWN_NETS) 0]] -filter "direction == output"]
set root_arrival [get_property $root_pin arrival_max_rise]
puts $out "slew $worst_slew"
puts $out "root [get_full_name $root_pin] $root_arrival"

# Recovery and removal at each sink, and the release's arrival after the root
foreach pin $sinks {
  puts $out "sink [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]\
    [expr {[get_property $pin arrival_max_rise] - $root_arrival}]"
}
close $out
"""


class Netlist:
    """Drivers and loads of every net of a DEF, with the kit's cell kinds."""

    def __init__(self, def_path, cells):
        self.components, self.ports, nets = read_def(def_path)
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in nets.items():
            for cell, pin in connections:
                self.net_of[(cell, pin)] = net
                if cell == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (cell, pin)
                    else:
                        self.loads.setdefault(net, []).append((cell, pin))
                elif self.direction(cell, pin) == "output":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))

    def master(self, cell):
        return self.components.get(cell, "")

    def direction(self, cell, pin):
        entry = self.cells.get(self.master(cell))
        return entry["pins"].get(pin, "input") if entry else "input"

    def repeater(self, cell):
        """Input, output and inversion of a buffer or inverter instance, or None."""
        entry = self.cells.get(self.master(cell))
        return repeater(entry) if entry else None


def trace(netlist):
    """The core reset as the layout holds it: root net, repeaters by level, tree nets and sinks with their depth."""
    # Find the root: the net that the most reset pins reach upwards through repeaters
    reached = Counter()
    for (cell, pin), net in netlist.net_of.items():
        if pin != RESET_PIN or cell == "PIN":
            continue
        while net in netlist.driver and netlist.repeater(netlist.driver[net][0]):
            driver = netlist.driver[net][0]
            net = netlist.net_of[(driver, netlist.repeater(driver)[0])]
        reached[net] += 1
    if not reached:
        raise Missing("no reset pin in the layout")
    root, _ = reached.most_common(1)[0]

    # Walk down from the root through repeaters
    buffers = {}
    nets = [root]
    sinks = []
    front = [(root, 0, False)]
    while front:
        net, depth, inverted = front.pop(0)
        for cell, pin in netlist.loads.get(net, []):
            found = netlist.repeater(cell) if cell != "PIN" else None
            if found:
                output = netlist.net_of.get((cell, found[1]))
                buffers[cell] = {"level": depth + 1, "cell": netlist.master(cell), "input": net, "output": output,
                                 "inverted": inverted != found[2]}
                if output:
                    nets.append(output)
                    front.append((output, depth + 1, inverted != found[2]))
            else:
                sinks.append({"cell": cell, "pin": pin, "depth": depth, "inverted": inverted,
                              "master": netlist.master(cell)})
    return {"root": root, "driver": netlist.driver.get(root), "buffers": buffers, "nets": nets, "sinks": sinks,
            "fanout": {net: len(netlist.loads.get(net, [])) for net in nets}}


def read_record(path):
    """The tree as the flow built it (flow/reset_tree.tcl)."""
    record = {"buffers": {}}
    for line in need(path, "record of the reset tree as built").read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "root" and len(words) == 5:
            record.update(root=words[1], driver=words[2], driver_cell=words[3], sinks=int(words[4]))
        elif words[0] == "net" and len(words) == 5:
            record["root_loads"] = int(words[3]) - 1
        elif words[0] == "buffer" and len(words) == 8:
            record["buffers"][words[2]] = {"level": int(words[1]), "cell": words[3], "input": words[4],
                                           "output": words[5], "loads": int(words[6])}
        else:
            raise Missing(f"unparsed line in {path}: {line}")
    if "root" not in record or not record["buffers"]:
        raise Missing(f"{path} names no root or no buffer")
    return record


def check_structure(checks, tree, record):
    """The traced tree against the record, the fanout limit and the equal depth."""
    buffers = tree["buffers"]
    depths = Counter(sink["depth"] for sink in tree["sinks"])
    kinds = Counter(f"{sink['master']}/{sink['pin']}" for sink in tree["sinks"])
    checks.log(f"root {tree['root']}, {len(tree['sinks'])} sinks ({dict(kinds)}), {len(buffers)} repeaters, "
               f"sink depths {dict(sorted(depths.items()))}")
    checks.check("root", tree["root"] == record["root"] and tree["driver"] and tree["driver"][0] == record["driver"],
                 f"{tree['root']} from {tree['driver']}, built on {record['root']} from {record['driver']}")
    checks.check("sinks", len(tree["sinks"]) == record["sinks"],
                 f"{len(tree['sinks'])} in the layout, {record['sinks']} when built")

    # Every repeater on the tree is one of the tree's own, as built
    foreign = sorted(set(buffers) - set(record["buffers"]))
    checks.check("no other repeater", not foreign, f"{len(foreign)} repeaters on the tree that it was not built with"
                 + (f": {foreign[:8]}" if foreign else ""))
    missing = sorted(set(record["buffers"]) - set(buffers))
    changed = sorted(name for name, built in record["buffers"].items() if name in buffers
                     and any(buffers[name][key] != built[key] for key in ("level", "cell", "input", "output")))
    load_changed = sorted(name for name, built in record["buffers"].items() if name in buffers
                          and tree["fanout"].get(buffers[name]["output"]) != built["loads"])
    checks.check("buffers as built", not missing and not changed and not load_changed,
                 f"{len(record['buffers'])} built, {len(missing)} missing, {len(changed)} with another cell, level "
                 f"or net, {len(load_changed)} with another load count"
                 + (f": {(missing + changed + load_changed)[:8]}" if missing or changed or load_changed else ""))
    root_loads = tree["fanout"].get(tree["root"], 0)
    checks.check("root loads", root_loads == record.get("root_loads"),
                 f"{root_loads} loads on the root net, {record.get('root_loads')} when built")

    # Names, fanout, depth and polarity
    unnamed = sorted([name for name in buffers if not name.startswith(PREFIX)]
                     + [net for net in tree["nets"][1:] if not net.startswith(PREFIX)])
    checks.check("names", not unnamed, f"{len(unnamed)} buffers or nets below the root without the prefix {PREFIX}"
                 + (f": {unnamed[:8]}" if unnamed else ""))
    over = {net: count for net, count in tree["fanout"].items() if count > MAX_FANOUT}
    checks.check("fanout", not over, f"largest {max(tree['fanout'].values())} loads a net against {MAX_FANOUT}"
                 + (f", over on {sorted(over)[:8]}" if over else ""))
    depth = max(record["buffers"][name]["level"] for name in record["buffers"])
    checks.check("equal depth", set(depths) == {depth},
                 f"sinks at depths {dict(sorted(depths.items()))}, built with {depth} levels")
    inverted = [sink["cell"] for sink in tree["sinks"] if sink["inverted"]]
    checks.check("polarity", not inverted, f"{len(inverted)} sinks behind an odd number of inverters")


def timing(layout, tree, spef, out_dir):
    """Recovery, removal, slew and insertion at each corner and mode, from one session each."""
    results = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            name = f"{mode}_{corner}"
            result_path = out_dir / f"{name}.tsv"
            libs = layout["libs"][corner]
            environment = {
                "OWN_LEFS": " ".join(str(path) for path in layout["lefs"]),
                "OWN_DEF": str(layout["def"]),
                "OWN_LIBS": " ".join(str(path) for path in libs),
                "OWN_SDC": str(need(ROOT / "constraints" / f"{LEVEL}_{mode}.sdc", f"{mode} constraints")),
                "OWN_SPEF": str(need(spef.get(corner, spef.get("all")), f"{corner} parasitics")),
                "OWN_NETS": " ".join(tree["nets"]),
                "OWN_BUFFERS": " ".join(tree["buffers"]),
                "OWN_RESULTS": str(result_path),
            }
            script = out_dir / "session.tcl"
            script.write_text(SESSION_TCL)
            run(["openroad", "-exit", "-no_init", "-threads", "4", script], out_dir / f"{name}.log", environment)
            slew = None
            sinks = []
            for line in need(result_path, f"{name} timing results").read_text().splitlines():
                words = line.split()
                if words[0] == "slew":
                    slew = float(words[1])
                elif words[0] == "sink":
                    sinks.append((words[1], float(words[2]), float(words[3]), float(words[4])))
                elif words[0] != "root":
                    raise Missing(f"unparsed line in {result_path}: {line}")
            if slew is None or len(sinks) != len(tree["sinks"]):
                raise Missing(f"{result_path} gives {len(sinks)} sinks for {len(tree['sinks'])}")
            # Insertion counts in the functional mode, where the synchronizer starts the release; in shift
            # mode the root's rising arrival can be absent at one corner, and the tree is the same.
            values = [slew] + [value for sink in sinks for value in sink[1:3]]
            insertion = [sink[3] for sink in sinks] if mode == "func" else []
            if not all(math.isfinite(value) for value in values + insertion):
                raise Missing(f"{result_path} holds a slack, slew or arrival that is not a number")
            results[name] = {"slew": slew, "recovery": min(sink[1] for sink in sinks),
                             "removal": min(sink[2] for sink in sinks),
                             "insertion": (min(insertion), max(insertion)) if insertion else None}
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="final DEF (default: the partition's sign-off layout)")
    parser.add_argument("--record", default=str(RESULTS / "reset_tree.txt"), help="the tree as built")
    parser.add_argument("--spef", default=str(RESULTS / "6_final.spef"),
                        help="parasitics of the layout, or a folder with one for each corner, named as sign-off names them")
    parser.add_argument("--structure-only", action="store_true", help="leave out the timing sessions")
    parser.add_argument("--out", default=str(BUILD / "reset_tree"))
    arguments = parser.parse_args()
    checks = Checks("reset tree")
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    def body():
        cells = read_cells(need(PLATFORM_DIR / "lib" / f"sg13g2_stdcell_{CORNERS['slow']['cells']}.lib",
                                "standard-cell Liberty"))
        def_path = need(arguments.def_path, "DEF") if arguments.def_path else None
        layout = None
        if def_path is None or not arguments.structure_only:
            layout = layout_of(LEVEL, "final", def_path)
            def_path = layout["def"]
        checks.log(f"reading {def_path}")
        tree = trace(Netlist(def_path, cells))
        levels = Counter(buffer["level"] for buffer in tree["buffers"].values())
        cell_counts = Counter(buffer["cell"] for buffer in tree["buffers"].values())
        print(f"FIGURE reset_tree_buffers {len(tree['buffers'])}")
        print(f"FIGURE reset_tree_levels {max(levels) if levels else 0}")
        print(f"FIGURE reset_tree_sink_depths {min(s['depth'] for s in tree['sinks'])} to "
              f"{max(s['depth'] for s in tree['sinks'])}")
        print(f"FIGURE reset_tree_max_fanout {max(tree['fanout'].values())}")
        checks.log(f"repeaters by level {dict(sorted(levels.items()))}, cells {dict(sorted(cell_counts.items()))}")
        check_structure(checks, tree, read_record(arguments.record))
        if arguments.structure_only:
            return

        # Time the tree
        spef_path = Path(arguments.spef)
        spef = {"all": spef_path}
        if spef_path.is_dir():
            spef = {corner: spef_path / f"{CORNERS[corner]['name']}.spef" for corner in ("slow", "fast")}
        checks.log(f"timing on {spef_path}")
        results = timing(layout, tree, spef, out_dir)
        for name, result in results.items():
            print(f"FIGURE reset_recovery_{name}_ns {result['recovery']:.3f}")
            print(f"FIGURE reset_removal_{name}_ns {result['removal']:.3f}")
            print(f"FIGURE reset_tree_slew_{name}_ns {result['slew']:.3f}")
            if result["insertion"]:
                low, high = result["insertion"]
                print(f"FIGURE reset_insertion_{name}_ns {low:.3f} to {high:.3f} (spread {high - low:.3f})")
            checks.check(f"recovery and removal {name}", result["recovery"] >= 0.0 and result["removal"] >= 0.0,
                         f"worst recovery {result['recovery']:.3f} ns, removal {result['removal']:.3f} ns")
        worst = max(result["slew"] for result in results.values())
        aim = DATA_TRANSITION_NS / (1.0 + SIGNOFF_SLEW_EXCESS)
        checks.check("slew", worst <= aim, f"worst {worst:.3f} ns on the tree's nets against {aim:.3f} ns (the "
                     f"limit of {DATA_TRANSITION_NS} ns less sign-off's {SIGNOFF_SLEW_EXCESS:.0%} on long wires)")

    main_guard(checks, body)


if __name__ == "__main__":
    main()
