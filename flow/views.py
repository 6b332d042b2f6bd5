#!/usr/bin/env python3
"""DEF, timing report and picture of a saved step."""

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(os.environ["PROJECT_ROOT"])


def log(message):
    print(f"views: {message}", flush=True)


def read_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"export (\w+)=(.*)$", line)
        if found:
            values[found.group(1)] = os.path.expandvars(" ".join(shlex.split(found.group(2))))
    return values


def run(command, environment, log_path):
    with open(log_path, "w") as log_file:
        result = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log_path).read_text()[-3000:])
        sys.exit(f"views: {' '.join(command)} failed, see {log_path}")


def main():
    level, step, results, out_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
    values = read_vars(results.parents[3] / "objects" / "ihp-sg13g2" / level / "base" / "vars.sh")
    environment = dict(os.environ)
    environment.update({
        "PLATFORM_DIR": values["PLATFORM_DIR"],
        "TECH_LEF": values["TECH_LEF"],
        "SC_LEF": values["SC_LEF"],
        "VIEW_LEFS": values.get("ADDITIONAL_LEFS", ""),
        "VIEW_SLOW_LIBS": values["SLOW_LIB_FILES"],
        "VIEW_FAST_LIBS": values["FAST_LIB_FILES"],
        "VIEW_ODB": str(results / f"{step}.odb"),
        "VIEW_DEF": str(out_dir / f"{step}.def"),
        "VIEW_PNG": str(out_dir / f"{step}.png"),
        "VIEW_SDC": str(ROOT / "constraints" / f"{level}_func.sdc"),
        "VIEW_RESOLUTION": "1.0" if level == "acq_part" else "2.5",
        "VIEW_STAGE": "routed" if step[0] in "56" else "clocked" if step[0] == "4" else "placed",
        "QT_QPA_PLATFORM": "offscreen",
    })
    place_and_route = os.environ["OPENROAD_EXE"]
    viewer = os.environ["VIEW_EXE"]

    # Write the DEF
    log(f"{level} {step}: DEF")
    run([place_and_route, "-exit", "-no_init", str(ROOT / "flow" / "views.tcl")], environment,
        out_dir / f"{step}_def.log")

    # Report timing and size
    log(f"{level} {step}: timing and size")
    report_path = out_dir / f"{step}_report.log"
    run([place_and_route, "-exit", "-no_init", "-threads", os.environ.get("THREADS", "4"),
         str(ROOT / "flow" / "report.tcl")], environment, report_path)
    for line in report_path.read_text().splitlines():
        if line.startswith("FIGURE"):
            log(line)

    # Check constraints, legality and supplies in each mode
    for mode in ("func", "shift"):
        log(f"{level} {step}: checks in {mode}")
        checks = dict(environment)
        checks["VIEW_MODE"] = mode
        checks["VIEW_SDC"] = str(ROOT / "constraints" / f"{level}_{mode}.sdc")
        run([place_and_route, "-exit", "-no_init", str(ROOT / "flow" / "place_checks.tcl")], checks,
            out_dir / f"{step}_checks_{mode}.log")
        for line in (out_dir / f"{step}_checks_{mode}.log").read_text().splitlines():
            if line.startswith("place check:"):
                log(line)

    # Draw the picture
    log(f"{level} {step}: picture")
    run([viewer, "-exit", "-no_init", str(ROOT / "flow" / "image.tcl")], environment, out_dir / f"{step}_image.log")


if __name__ == "__main__":
    main()
