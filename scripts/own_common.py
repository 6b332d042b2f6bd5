"""Shared parts of the project's own checks."""

import hashlib
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "checks"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEVELS = ("acq_part", "acq_top")
PARTITIONS = ("u_part_nw", "u_part_ne", "u_part_sw", "u_part_se")

# Corners as the limits name them, with each view's file suffix
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C"},
    "fast": {"name": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C"},
    "typ": {"name": "typ_1p20V_25C", "cells": "typ_1p20V_25C", "sram": "typ_1p20V_25C"},
}


class Missing(Exception):
    """An input, tool or report section that a check needs and cannot find."""


class Checks:
    """Pass and fail lines of one script, with the closing count."""

    def __init__(self, tag):
        self.tag = tag
        self.passed = 0
        self.failed = 0

    def log(self, message):
        print(f"{self.tag}: {message}", flush=True)

    def check(self, name, passed, detail):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        return passed

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def need(path, what):
    """The path, if it exists; else Missing."""
    path = Path(path)
    if not path.exists():
        raise Missing(f"{what} not found: {path}")
    return path


def run_status(command, log_path, environment=None, timeout=3600):
    """Run a tool with its output in a log, and return its exit code and output; a time-out is Missing."""
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ)
    merged.update(environment or {})
    with open(log_path, "w") as log_file:
        try:
            result = subprocess.run([str(word) for word in command], env=merged, stdout=log_file,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Missing(f"{Path(str(command[0])).name} ran past {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise Missing(f"tool not found: {command[0]}")
    return result.returncode, log_path.read_text(errors="replace")


def run(command, log_path, environment=None, timeout=3600):
    """Run a tool with its output in a log; a non-zero exit or a time-out is Missing."""
    code, output = run_status(command, log_path, environment, timeout)
    if code != 0:
        print("\n".join(output.splitlines()[-15:]), flush=True)
        raise Missing(f"{Path(str(command[0])).name} exited {code}, see {log_path}")
    return output


def merge_config(into, added, path):
    """Add one configuration file's tables to another's: tables merge, lists add up, values must agree."""
    for key, value in added.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge_config(into[key], value, path)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif into[key] != value:
            raise Missing(f"{path} sets {key} to {value!r}, which another included file sets to {into[key]!r}")


def signoff_config(level, path=None):
    """The level's sign-off configuration with the files that it includes, as the sign-off command reads it."""
    path = Path(path) if path else ROOT / "signoff" / f"{level}.toml"
    with open(need(path if path.is_absolute() else ROOT / path, "sign-off configuration"), "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        with open(need(ROOT / name, f"file included by {path}"), "rb") as handle:
            merge_config(config, tomllib.load(handle), name)
    return config


def digest(path):
    """SHA-256 of a file."""
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def report_path(level, config_path=None):
    """Where the sign-off command writes its report for a configuration: build/signoff/NAME/report.json."""
    if not config_path:
        return ROOT / "build" / "signoff" / level / "report.json"
    name = signoff_config(level, config_path).get("name") or Path(config_path).stem
    return ROOT / "build" / "signoff" / name / "report.json"


def signoff_report(level, def_path, path=None):
    """The sign-off command's finished report on this very layout, with its path; None and a reason otherwise."""
    path = Path(path) if path else report_path(level)
    if not path.exists():
        return None, f"no sign-off report at {path}"
    report = json.loads(path.read_text())
    judged = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    if digest(def_path) not in judged.values():
        return None, f"{path} judged {sorted(judged) or 'no DEF'}, not {def_path}"
    return report, path


def is_routed(def_path):
    """True when the DEF holds routed signal wires."""
    with open(def_path, errors="replace") as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                return False
            elif inside and ("+ ROUTED" in line or line.lstrip().startswith("NEW Metal")):
                return True
    return False


def layout_of(level, stage, def_override=None, config_path=None):
    """DEF, LEFs and Liberty files of one level at a stage (place or final)."""
    config = signoff_config(level, config_path)
    if def_override:
        def_path = need(def_override, f"{level} DEF")
    elif stage == "place":
        def_path = need(ROOT / "build" / "flow" / level / "3_place.def", f"{level} placed DEF")
    else:
        files = config.get("files", {})
        if "def" not in files:
            raise Missing(f"{config_path or f'signoff/{level}.toml'} names no def under [files]")
        def_path = need(ROOT / files["def"], f"{level} final DEF")
    if stage == "final" and not is_routed(def_path):
        raise Missing(f"{def_path} holds no routed wires, so it is not a final layout")

    # Standard cells, then the macros that the configuration lists
    lefs = [need(PLATFORM_DIR / "lef" / "sg13g2_tech.lef", "technology LEF"),
            need(PLATFORM_DIR / "lef" / "sg13g2_stdcell.lef", "standard-cell LEF")]
    libs = {corner: [need(PLATFORM_DIR / "lib" / f"sg13g2_stdcell_{views['cells']}.lib", "standard-cell Liberty")]
            for corner, views in CORNERS.items()}
    blocks = {}
    for macro in config.get("macro", []):
        name = macro["name"]
        if "lef" in macro:
            lefs.append(need(ROOT / macro["lef"], f"LEF of {name}"))
            blocks[name] = {corner: ROOT / path for corner, path in macro.get("lib", {}).items()}
            continue
        lefs.append(need(KIT / "sg13g2_sram" / "lef" / f"{name}.lef", f"LEF of {name}"))
        for corner, views in CORNERS.items():
            libs[corner].append(need(KIT / "sg13g2_sram" / "lib" / f"{name}_{views['sram']}.lib", f"Liberty of {name}"))
    return {"level": level, "stage": stage, "def": def_path, "lefs": lefs, "libs": libs, "blocks": blocks}


def export(layout, out_dir, netlist=False, spef=False, extract=False, chains=False, geometry=False):
    """Write the netlist, estimated or extracted parasitics or chain trace of a layout with OpenROAD."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    level = layout["level"]
    environment = {
        "OWN_LEFS": " ".join(str(path) for path in layout["lefs"]),
        "OWN_DEF": str(layout["def"]),
        "OWN_PLATFORM_DIR": str(PLATFORM_DIR),
    }
    outputs = {}
    if netlist:
        outputs["netlist"] = environment["OWN_NETLIST"] = str(out_dir / f"{level}.v")
    if spef:
        outputs["spef"] = environment["OWN_SPEF"] = str(out_dir / f"{level}.spef")
        environment["OWN_LIBS"] = " ".join(str(path) for path in layout["libs"]["slow"]
                                           + [layout["blocks"][name]["slow"] for name in layout["blocks"]])
    if extract:
        outputs["spef"] = environment["OWN_EXTRACTED_SPEF"] = str(out_dir / f"{level}_extracted.spef")
        environment["OWN_RCX_RULES"] = str(need(PLATFORM_DIR / "rcx_patterns.rules", "extraction rules"))
    if geometry:
        outputs["geometry"] = environment["OWN_GEOMETRY"] = str(out_dir / f"{level}_geometry.tsv")
    if chains:
        outputs["chains"] = environment["OWN_CHAINS"] = str(out_dir / f"{level}_chains.tsv")
    run(["openroad", "-exit", "-no_init", "-threads", "4", ROOT / "scripts" / "own_export.tcl"],
        out_dir / f"{level}_export.log", environment)
    for kind, path in outputs.items():
        need(path, f"exported {kind}")
    return {kind: Path(path) for kind, path in outputs.items()}


def main_guard(checks, body):
    """Run a script's body; a Missing input fails the script."""
    try:
        body()
    except Missing as fault:
        checks.check("inputs", False, str(fault))
    sys.exit(checks.finish())

