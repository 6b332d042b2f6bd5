#!/usr/bin/env python3
"""RTL files of a level."""

import json
import sys
from pathlib import Path

STUB_FILES = {
    "acq_part": ["build/flow/stub/acq_part.sv", "rtl/acq_tp_mem.sv", "rtl/acq_clock_gate.sv", "rtl/acq_reset_sync.sv"],
    "acq_top": ["build/flow/stub/acq_top_stubs.sv", "rtl/acq_top.sv", "rtl/top_*.sv", "rtl/fe_*.sv",
                "rtl/acq_sp_mem.sv", "rtl/acq_clock_gate.sv", "rtl/acq_reset_sync.sv", "rtl/acq_sync2.sv"],
}


def main():
    level = sys.argv[1]
    description = Path("designs") / f"{level}.json" if level != "acq_top" else Path("design.json")
    if description.exists():
        files = json.loads(description.read_text())["files"]
        print(f"sources: {level} from {description}", file=sys.stderr)
    else:
        files = [str(path) for pattern in STUB_FILES[level] for path in sorted(Path().glob(pattern))]
        print(f"sources: {level} from the flow stub, since {description} is missing", file=sys.stderr)
    missing = [path for path in files if not Path(path).exists()]
    if missing:
        sys.exit(f"sources: missing {' '.join(missing)}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
