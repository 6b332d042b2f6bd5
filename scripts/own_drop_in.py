#!/usr/bin/env python3
"""Drop-in check of both levels against release 1.1."""

import argparse
import difflib
import re
from pathlib import Path

from own_common import BUILD, ROOT, Checks, digest
from pin_table import Unreadable, read_table, table, write_table

FLOW = ROOT / "build" / "flow"
TABLES = ROOT / "tests" / "cases" / "drop_in"
ITEMS = {"outline": ("outline", "die"), "pins": ("pin",), "macros": ("macro",), "grid": ("grid",)}
# Fields after the kind that name what a row describes; the rest is compared
KEY_FIELDS = {"outline": 0, "die": 0, "pin": 1, "macro": 1, "grid": 2}
COMMENT = re.compile(r"^\.\.(?!\s+[\w:-]+::)")


def default_inputs(level):
    results = FLOW / level / "orfs" / "results" / "ihp-sg13g2" / level / "base"
    return FLOW / level / "abstract" / f"{level}.lef", results / "6_final.def"


def describe(row):
    """The compared fields of a row, in words."""
    kind = row[0]
    if kind == "outline":
        return f"macro {row[1]}, SIZE {row[2]} by {row[3]} um, CLASS {row[4]}, ORIGIN {row[5]}"
    if kind == "die":
        return f"DIEAREA ({row[1]}, {row[2]}) to ({row[3]}, {row[4]}) um"
    if kind == "pin":
        return f"{row[2]} {row[3]}, port {row[4]} on {row[5]}: {row[6]}"
    if kind == "macro":
        return f"{row[2]} {row[3]} at ({row[4]}, {row[5]}) um, {row[6]}"
    return f"{row[3]} shapes, checksum {row[4]}"


def grouped(rows):
    """Rows by what they describe: the outline, a pin, a macro, or a net on one layer."""
    groups = {}
    for row in rows:
        groups.setdefault(row[:1 + KEY_FIELDS[row[0]]], set()).add(row)
    return groups


def differences(reference, built, label):
    """Every row of the reference that the build lacks or changes, and every row that it adds."""
    old, new = grouped(reference), grouped(built)
    found = []
    for key in sorted(set(old) | set(new)):
        name = " ".join(key)
        if key not in new:
            found += [f"{name} is missing ({label}: {describe(row)})" for row in sorted(old[key])]
        elif key not in old:
            found += [f"{name} is new (this build: {describe(row)})" for row in sorted(new[key])]
        elif old[key] != new[key]:
            found += [f"{name}: {label} has {describe(row)}" for row in sorted(old[key] - new[key])]
            found += [f"{name}: this build has {describe(row)}" for row in sorted(new[key] - old[key])]
    return found


def compare_level(checks, level, lef_path, def_path, table_path, out_dir):
    """One PASS or FAIL line for each item of a level, with every difference listed above it."""
    checks.log(f"{level}: reference {table_path}")
    checks.log(f"{level}: LEF {lef_path}")
    checks.log(f"{level}: DEF {def_path}")
    try:
        source, reference = read_table(table_path)
        for path in (lef_path, def_path):
            if not Path(path).is_file():
                raise Unreadable(f"{path} not found")
            checks.log(f"{level}: {Path(path).name} sha256 {digest(path)[:16]}, {Path(path).stat().st_size} bytes")
        built = table(lef_path, def_path)
    except (OSError, Unreadable, ValueError, IndexError) as fault:
        for item in ITEMS:
            checks.check(f"{level} {item}", False, f"not compared: {fault}")
        return [f"{level} {item}: not compared: {fault}" for item in ITEMS]
    label = source.rsplit(",", 1)[0]
    write_table(built, f"this build ({lef_path}, {def_path}), {level}", out_dir / f"{level}.csv")

    found = []
    for item, kinds in ITEMS.items():
        old = [row for row in reference if row[0] in kinds]
        new = [row for row in built if row[0] in kinds]
        listed = differences(old, new, label)
        for line in listed:
            checks.log(f"{level} {item}: {line}")
        found += [f"{level} {item}: {line}" for line in listed]
        old_groups, new_groups = grouped(old), grouped(new)
        changed = sum(1 for key in set(old_groups) | set(new_groups) if old_groups.get(key) != new_groups.get(key))
        keys = len(old_groups)
        if not old:
            checks.check(f"{level} {item}", False, f"the reference {table_path} holds no {item} rows")
        elif listed:
            checks.check(f"{level} {item}", False, f"{changed} of {keys} entries differ from {label}")
        else:
            checks.check(f"{level} {item}", True, f"{keys} entries ({len(old)} rows) equal to {label}")
    return found


def compare_pin_order(checks, committed, built):
    """The pin order table as built against the committed one, comment lines aside."""
    checks.log(f"pin order: committed {committed}, built {built}")
    try:
        texts = [Path(path).read_text().splitlines() for path in (committed, built)]
    except OSError as fault:
        checks.check("pin order", False, f"not compared: {fault}")
        return [f"pin order: not compared: {fault}"]
    kept = [[line for line in text if not COMMENT.match(line)] for text in texts]
    rows = [line for line in kept[0] if line.startswith('   "')]
    listed = [line for line in difflib.unified_diff(kept[0], kept[1], str(committed), str(built), lineterm="", n=0)
              if line.startswith(("+", "-")) and not line.startswith(("+++", "---"))]
    for line in listed:
        checks.log(f"pin order: {line}")
    skipped = sum(len(text) - len(lines) for text, lines in zip(texts, kept))
    if not rows:
        checks.check("pin order", False, f"{committed} holds no table rows")
    elif listed:
        checks.check("pin order", False, f"{len(listed)} lines differ between {committed} and {built}")
    else:
        checks.check("pin order", True, f"{len(rows)} rows and the text around them equal to {committed} "
                     f"({skipped} comment lines of the two files not compared)")
    return [f"pin order: {line}" for line in listed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    part_lef, part_def = default_inputs("acq_part")
    top_lef, top_def = default_inputs("acq_top")
    parser.add_argument("--part-lef", default=str(part_lef), help="the partition's abstract LEF")
    parser.add_argument("--part-def", default=str(part_def), help="the partition's final DEF")
    parser.add_argument("--top-lef", default=str(top_lef), help="the top's abstract LEF")
    parser.add_argument("--top-def", default=str(top_def), help="the top's final DEF")
    parser.add_argument("--tables", default=str(TABLES), help="folder of the reference tables LEVEL.csv")
    parser.add_argument("--pin-order", default=str(FLOW / "acq_top" / "pin_order.rst"),
                        help="the pin order table that make pin-order wrote")
    parser.add_argument("--doc-pin-order", default=str(ROOT / "doc" / "pin_order.rst"),
                        help="the committed pin order table")
    parser.add_argument("--out", default=str(BUILD / "drop_in"), help="output folder")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    checks = Checks("drop-in")

    found = []
    levels = {"acq_part": (arguments.part_lef, arguments.part_def), "acq_top": (arguments.top_lef, arguments.top_def)}
    for level, (lef_path, def_path) in levels.items():
        found += compare_level(checks, level, lef_path, def_path, Path(arguments.tables) / f"{level}.csv", out_dir)
    found += compare_pin_order(checks, arguments.doc_pin_order, arguments.pin_order)

    # Write the differences beside the built tables
    (out_dir / "differences.txt").write_text("".join(f"{line}\n" for line in found))
    checks.log(f"{len(found)} differences or inputs not compared, listed in {out_dir / 'differences.txt'}")
    raise SystemExit(checks.finish())


if __name__ == "__main__":
    main()
