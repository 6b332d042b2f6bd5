#!/usr/bin/env python3
"""Run a flow step when the content of its inputs changed."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


# Variables that the stock flow derives from its own results
# They change once synthesis has written its files, so that a second make call would otherwise rerun every step.
DERIVED = {"ABC_CLOCK_PERIOD_IN_PS", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_V", "RESULTS_ODB"}


def log(message):
    print(f"stage: {message}", flush=True)


def read_shell_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"export (\w+)=(.*)$", line)
        if found:
            name, raw = found.groups()
            try:
                words = shlex.split(raw)
            except ValueError:
                words = [raw]
            values[name] = os.path.expandvars(" ".join(words))
    return values


def read_stage_table(path):
    """Map each variable of the stock flow to the stages that read it."""
    table = {}
    name = None
    in_stages = False
    for line in Path(path).read_text().splitlines():
        top = re.match(r"^([A-Za-z_][A-Za-z0-9_]*):\s*$", line)
        if top:
            name = top.group(1)
            table[name] = set()
            in_stages = False
            continue
        if re.match(r"^\s+stages:\s*$", line):
            in_stages = True
            continue
        item = re.match(r"^\s+-\s+(\S+)\s*$", line)
        if in_stages and item and name:
            table[name].add(item.group(1))
            continue
        if re.match(r"^\s+\w+:", line):
            in_stages = False
    return table


def portable(text, root):
    """Name the checkout's own paths relative to its root."""
    return text.replace(str(root) + "/", "$PROJECT_ROOT/")


def digest_file(hasher, path, root):
    """Hash a file of the project or its build by content, and a kit file by its path."""
    hasher.update(f"file {portable(path, root)}\n".encode())
    file = Path(path)
    if file.is_file() and str(file.absolute()).startswith(str(root) + "/"):
        hasher.update(file.read_bytes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--vars", default="")
    parser.add_argument("--group", default="")
    parser.add_argument("--own", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    root = Path(os.environ["PROJECT_ROOT"]).absolute()
    stamps = Path(options.stamps)
    stamps.mkdir(parents=True, exist_ok=True)

    # Hash the inputs
    # Variables count by value, and a value that names a file of the project counts by that file's content too.
    # Paths inside the checkout count relative to its root, so that another checkout with a copy of the build
    # finds its steps up to date.
    hasher = hashlib.sha256()
    hasher.update(f"step {options.step}\ncommand {portable(' '.join(command), root)}\n".encode())
    if options.after:
        previous = stamps / f"{options.after}.key"
        if not previous.exists():
            sys.exit(f"stage: {options.step} needs {options.after}, which has not run")
        hasher.update(previous.read_bytes())
    files = list(options.files)
    if options.vars:
        values = read_shell_vars(options.vars)
        table = read_stage_table(Path(os.environ["FLOW_HOME"]) / "scripts" / "variables.yaml")
        # Hooks and step scripts count only for the step that names them
        names = sorted(name for name in values
                       if name not in DERIVED
                       and (name in options.own
                       or (name in table and not name.endswith("_TCL")
                           and (not table[name] or options.group in table[name]))))
        for name in names:
            hasher.update(f"var {name}={portable(values[name], root)}\n".encode())
            files += [word for word in values[name].split() if word.startswith(str(root))]
    for path in sorted(set(files)):
        digest_file(hasher, path, root)
    key = hasher.hexdigest()

    # Skip the step when nothing changed
    stamp = stamps / f"{options.step}.key"
    outputs_exist = all(Path(path).exists() for path in options.outputs)
    if stamp.exists() and stamp.read_text() == key and outputs_exist:
        log(f"{options.step} is up to date")
        return
    reason = "its inputs changed" if stamp.exists() else "it has not run"
    if stamp.exists() and not outputs_exist:
        reason = "its outputs are missing"
    log(f"running {options.step}, since {reason}")
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage: {options.step} failed with exit code {result.returncode}")
    missing = [path for path in options.outputs if not Path(path).exists()]
    if missing:
        sys.exit(f"stage: {options.step} left no {' '.join(missing)}")
    stamp.write_text(key)
    log(f"{options.step} done")


if __name__ == "__main__":
    main()
