#!/usr/bin/env python3
"""Patched sources of the release 2.2 ECO."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COPIED = ("rtl", "tb", "model", "tests", "design.json")


def log(message):
    print(f"eco_sources: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/eco/src", help="folder of the patched copy, under the project")
    args = parser.parse_args()
    out = ROOT / args.out
    prefix = Path(args.out).as_posix().rstrip("/") + "/"

    # Copy the released sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(source, out / name)

    # Apply the patches in name order
    patches = sorted((ROOT / "eco").glob("*.patch"))
    if not patches:
        sys.exit("eco_sources: no patches in eco/")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch", "-d", str(out),
                                 "-i", str(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_sources: {patch.name} does not apply\n{result.stdout}{result.stderr}")
        log(f"applied {patch.name}")

    # Point the design description at the copy
    # Paths in a description count from the project's root, and the bench reads its cases from the copy.
    description = json.loads((out / "design.json").read_text())
    description["files"] = [prefix + path for path in description["files"]]
    bench = description["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]
    description["model"] = prefix + description["model"]
    (out / "design.json").write_text(json.dumps(description, indent=2) + "\n")
    log(f"{len(description['files'])} RTL files and {len(bench['plusargs'])} bench runs in {args.out}")


if __name__ == "__main__":
    main()
