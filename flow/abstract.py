#!/usr/bin/env python3
"""LEF and Liberty views of a level from a saved step."""

import os
import sys
from pathlib import Path

from views import read_vars, run

ROOT = Path(os.environ["PROJECT_ROOT"])


def main():
    level, step, results, out_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
    out_dir.mkdir(parents=True, exist_ok=True)
    values = read_vars(results.parents[3] / "objects" / "ihp-sg13g2" / level / "base" / "vars.sh")
    # The typical corner has no list of its own in the flow: take the slow one's files at 1.2 V and 25 C, and a
    # partition's typical view in place of its slow one
    typical = [name.replace("slow_1p08V_125C", "typ_1p20V_25C").replace("_slow.lib", "_typ.lib")
               for name in values["SLOW_LIB_FILES"].split()]
    missing = [name for name in typical if not Path(name).is_file()]
    if missing:
        sys.exit(f"abstract: no typical Liberty {' '.join(missing)}")
    libraries = {"slow": values["SLOW_LIB_FILES"], "fast": values["FAST_LIB_FILES"], "typ": " ".join(typical)}
    for corner in ("slow", "typ", "fast"):
        environment = dict(os.environ)
        environment.update({
            "DESIGN_NAME": level,
            "PLATFORM_DIR": values["PLATFORM_DIR"],
            "TECH_LEF": values["TECH_LEF"],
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
