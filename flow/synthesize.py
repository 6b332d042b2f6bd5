#!/usr/bin/env python3
"""Synthesis of one level."""

import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(os.environ["PROJECT_ROOT"])
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
MACROS = {
    "acq_part": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
    "acq_top": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
}
PARTITIONS = {"acq_top": ["acq_part"]}
DONT_USE = "sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1"


def log(message):
    print(f"synthesize: {message}", flush=True)


def main():
    level, out_dir = sys.argv[1], Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    files = subprocess.run([sys.executable, str(ROOT / "flow" / "sources.py"), level], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split()
    sram = KIT / "sg13g2_sram"

    # Describe the run
    # Standard cells first, since the first Liberty sets the units.
    liberty = [PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    lefs = [PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    for macro in MACROS[level]:
        liberty.append(sram / "lib" / f"{macro}_slow_1p08V_125C.lib")
        lefs.append(sram / "lef" / f"{macro}.lef")
    # Take each hardened partition as a black box, from the views of its placed database
    for block in PARTITIONS.get(level, []):
        views = ROOT / "build" / "flow" / block / "abstract"
        liberty.append(views / f"{block}_slow.lib")
        lefs.append(views / f"{block}.lef")
    sdc = ROOT / "constraints" / f"{level}_func.sdc"
    netlist = out_dir / f"{level}.v"
    environment = dict(os.environ)
    environment.update({
        "SYNTH_TOP": level,
        "SYNTH_FILES": " ".join(str(ROOT / path) for path in files),
        "SYNTH_INCLUDE_DIRS": str(ROOT / "rtl"),
        "SYNTH_LIBERTY": " ".join(str(path) for path in liberty),
        "SYNTH_TECH_LEF": str(PLATFORM / "lef" / "sg13g2_tech.lef"),
        "SYNTH_LEFS": " ".join(str(path) for path in lefs),
        "SYNTH_DONT_USE": DONT_USE,
        "SYNTH_BLACKBOXES": " ".join(PARTITIONS.get(level, [])),
        "SYNTH_SDC": str(sdc),
        "SYNTH_SDC_DIRS": " ".join([str(ROOT / "constraints"), "/opt/signoff", str(PLATFORM / "lib"),
                                    str(KIT / "sg13g2_stdcell" / "lib")]),
        "SYNTH_NETLIST": str(netlist),
    })
    log(f"{level}: {len(files)} files, constraints {sdc.name}")

    # Run synthesis
    log_path = out_dir / "synth.log"
    with open(log_path, "w") as log_file:
        result = subprocess.run(shlex.split(os.environ["SYNTH_COMMAND"]), env=environment, cwd=out_dir,
                                stdout=log_file, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        print(log_path.read_text()[-4000:])
        sys.exit(f"synthesize: {level} failed, see {log_path}")

    # Write the flow's constraints
    # The flow reads the functional SDC with scan_en and test_mode free, so that repair sees the shift paths.
    (out_dir / f"{level}.sdc").write_text(f"set ::flow_scan_free 1\nsource {sdc}\n")
    # Echo the cell count and the warnings
    for line in log_path.read_text().splitlines():
        if line.startswith("Warning") or " cells, " in line and "registers" in line:
            log(line.strip())
    log(f"wrote {netlist}")


if __name__ == "__main__":
    main()
