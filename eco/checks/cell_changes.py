#!/usr/bin/env python3
"""Standard cells added, removed, resized or moved between two DEFs, against an allowance."""

import argparse
import re
import sys

# Fill, decap, tap, end cap and antenna diode cells carry no logic and are
# placed again by every fill step, so they are left out of the count. Macros
# are no standard cells.
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "BLOCK", "PAD", "COVER", "RING")

MACRO_CLASS = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)
CLASS = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def read_classes(lef_files):
    classes = {}
    for lef in lef_files:
        with open(lef) as handle:
            text = handle.read()
        for match in MACRO_CLASS.finditer(text):
            found = CLASS.search(match.group(2))
            classes[match.group(1)] = " ".join(found.group(1).split()) if found else "CORE"
    if not classes:
        raise CheckError("no MACRO in the LEF files")
    return classes


def read_cells(def_file, classes):
    """Placed standard cells of a DEF: name -> (master, x, y, orientation)."""
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{def_file}: no COMPONENTS section")
    components = COMPONENT.findall(section.group(2))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{def_file}: {len(components)} components read, the section declares {section.group(1)}")
    cells = {}
    for name, master, rest in components:
        if master not in classes:
            raise CheckError(f"{def_file}: master {master} of {name} is in no LEF given")
        if classes[master].startswith(LEFT_OUT):
            continue
        placement = PLACEMENT.search(rest)
        if not placement:
            raise CheckError(f"{def_file}: standard cell {name} is not placed")
        cells[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the start layout")
    parser.add_argument("--revised", required=True, help="DEF after the change")
    parser.add_argument("--lef", required=True, action="append", help="LEF with the masters' classes, once a file")
    parser.add_argument("--allowance", type=float, default=0.04, help="share of the base's placed standard cells")
    parser.add_argument("--list", help="file that gets each changed cell")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        base = read_cells(args.base, classes)
        revised = read_cells(args.revised, classes)
    except (OSError, CheckError) as error:
        print(f"cell_changes: ERROR {error}")
        return 2
    if not base:
        print("cell_changes: ERROR the base has no placed standard cell")
        return 2

    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    resized, moved = [], []
    for name in sorted(set(base) & set(revised)):
        before, after = base[name], revised[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1:] != after[1:]:
            moved.append(name)

    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    handle.write(f"{kind} {name}\n")

    total = len(added) + len(removed) + len(resized) + len(moved)
    allowance = int(args.allowance * len(base))
    verdict = "PASS" if total <= allowance else "FAIL"
    print(f"cell_changes: added {len(added)} removed {len(removed)} resized {len(resized)} moved {len(moved)}"
          f" total {total} of {len(base)} base cells ({100.0 * total / len(base):.2f}%)"
          f" allowance {allowance} ({100.0 * args.allowance:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
