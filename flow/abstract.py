#!/usr/bin/env python3
"""Partition LEF and Liberty views from a saved step."""

import os
import sys
from pathlib import Path

from views import read_vars, run

ROOT = Path(os.environ["PROJECT_ROOT"])


def main():
    level, step, results, out_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
    out_dir.mkdir(parents=True, exist_ok=True)
    values = read_vars(results.parents[3] / "objects" / "ihp-sg13g2" / level / "base" / "vars.sh")
    # The typical corner has no list of its own in the flow: take the slow one's files at 1.2 V and 25 C
    libraries = {"slow": values["SLOW_LIB_FILES"], "fast": values["FAST_LIB_FILES"],
                 "typ": values["SLOW_LIB_FILES"].replace("slow_1p08V_125C", "typ_1p20V_25C")}
    for corner in ("slow", "typ", "fast"):
        environment = dict(os.environ)
        environment.update({
            "DESIGN_NAME": level,
            "PLATFORM_DIR": values["PLATFORM_DIR"],
            "ABSTRACT_CORNER": corner,
            "ABSTRACT_STAGE": "routed" if step.startswith("6") else "placed",
            "ABSTRACT_LIBS": libraries[corner],
            "ABSTRACT_ODB": str(results / f"{step}.odb"),
            "ABSTRACT_SDC": str(ROOT / "constraints" / f"{level}_func.sdc"),
            "ABSTRACT_LIB": str(out_dir / f"{level}_{corner}.lib"),
        })
        if corner == "slow":
            environment["ABSTRACT_LEF"] = str(out_dir / f"{level}.lef")
        print(f"abstract: {level} {step}, {corner} corner", flush=True)
        run([os.environ["OPENROAD_EXE"], "-exit", "-no_init", str(ROOT / "flow" / "abstract.tcl")], environment,
            out_dir / f"abstract_{corner}.log")


if __name__ == "__main__":
    main()
