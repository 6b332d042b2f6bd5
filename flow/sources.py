#!/usr/bin/env python3
"""RTL files of a level."""

import json
import os
import sys
from pathlib import Path

DESCRIPTIONS = {"acq_part": Path("designs") / "acq_part.json", "acq_top": Path("design.json")}


def main():
    level = sys.argv[1]
    # Take another description where LEVEL_DESCRIPTION names one, as the ECO does for its patched copy
    description = Path(os.environ.get("LEVEL_DESCRIPTION", DESCRIPTIONS[level]))
    if not description.exists():
        sys.exit(f"sources: no {description}")
    files = json.loads(description.read_text())["files"]
    missing = [path for path in files if not Path(path).exists()]
    if missing:
        sys.exit(f"sources: {description} names missing files {' '.join(missing)}")
    print(f"sources: {level} from {description}, {len(files)} files", file=sys.stderr)
    print(" ".join(files))


if __name__ == "__main__":
    main()
