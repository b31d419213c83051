#!/usr/bin/env python3
"""Metal and via layers whose shapes differ between two DEFs of one layout.

Compares the wiring of every net, special nets included, and prints the
nets whose routes differ and the layers of their old and new shapes, which
are the masks that an edit between the two changes. With --expected, it
fails where a net outside that list, or any special net, differs.
"""

import argparse
import re
import sys


def sections(path):
    """Routes by net name, for the NETS and SPECIALNETS sections, and via layers."""
    routes = {"NETS": {}, "SPECIALNETS": {}}
    via_layers = {}
    section = None
    name = None
    text = []
    via = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = re.match(r"^(NETS|SPECIALNETS|VIAS)\s+\d+\s*;", stripped)
            if head:
                section = head.group(1)
                continue
            if re.match(r"^END\s+(NETS|SPECIALNETS|VIAS)", stripped):
                section = None
                continue
            if section == "VIAS":
                start = re.match(r"^-\s+(\S+)", stripped)
                if start:
                    via = start.group(1)
                    via_layers[via] = set()
                if via:
                    via_layers[via].update(re.findall(r"\b((?:Top)?(?:Metal|Via)\d)\b", stripped))
                continue
            if section in routes:
                start = re.match(r"^-\s+(\S+)", stripped)
                if start:
                    name = start.group(1)
                    text = []
                text.append(stripped)
                if stripped.endswith(";") and name is not None:
                    routes[section][name] = " ".join(text)
                    name = None
    return routes, via_layers


def layers_of(route, via_layers):
    found = set(re.findall(r"\b((?:Top)?Metal\d)\b", route))
    for token in re.findall(r"\)\s+(\S+)", route):
        cut = re.match(r"^((?:Top)?Via\d)_", token)
        if cut:
            found.add(cut.group(1))
        elif token in via_layers:
            found.update(via_layers[token])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expected", help="file of the nets that the edit may change, one a line")
    arguments = parser.parse_args()
    expected = None
    if arguments.expected:
        with open(arguments.expected) as handle:
            expected = {line.strip() for line in handle if line.strip()}

    start, start_vias = sections(arguments.start)
    edited, edited_vias = sections(arguments.edited)
    lines = []
    touched = set()
    changed = 0
    unexpected = []
    for section in ("SPECIALNETS", "NETS"):
        names = sorted(set(start[section]) | set(edited[section]))
        for name in names:
            old = start[section].get(name, "")
            new = edited[section].get(name, "")
            if old == new:
                continue
            changed += 1
            if expected is not None and (section == "SPECIALNETS" or name not in expected):
                unexpected.append(name)
            layers = layers_of(old, start_vias) | layers_of(new, edited_vias)
            touched |= layers
            lines.append(f"{section.lower():12s} {name:40s} {' '.join(sorted(layers))}")
    order = lambda layer: (layer.startswith("Top"), layer[-1], "Via" in layer)
    summary = f"touched layers: {changed} nets differ, layers {' '.join(sorted(touched, key=order)) or 'none'}"
    special = sum(1 for line in lines if line.startswith("specialnets"))
    with open(arguments.report, "w") as handle:
        handle.write(f"Wiring of {arguments.edited} against {arguments.start}\n\n")
        handle.write("\n".join(lines) + "\n\n" + summary + "\n")
    print(summary)
    print(f"touched layers: {special} special nets differ")
    if not changed:
        print("touched layers: FAIL, no wiring differs")
        return 1
    if expected is not None:
        if unexpected:
            print(f"touched layers: FAIL, {len(unexpected)} nets outside the edit differ, such as {unexpected[0]}")
            return 1
        print(f"touched layers: PASS, only the edit's {changed} nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
