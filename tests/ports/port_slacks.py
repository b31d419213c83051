#!/usr/bin/env python3
"""Port slacks of a sign-off run, by port group, mode and corner.

Reads the per-endpoint slack rows that sign-off's timing check wrote
(timing/MODE/CORNER/sta.tsv under the run's folder). Each row is one
endpoint's worst path, with its startpoint. A path from an input group is a
row whose startpoint is one of the group's ports; a path to an output group
is a row whose endpoint is one of its ports. An input path at an endpoint
whose worst path starts elsewhere is not in the file, so an input group's
figure covers the endpoints whose worst path starts at the group; the report
gives their number beside each figure.

This is a report of sign-off's own figures and judges nothing. It fails on a
missing file, an unparsed slack row, or a group with no row in a mode and
corner that it is asked for.

Usage: port_slacks.py RUN_FOLDER [MODE ...]   (default mode: func)
"""

import fnmatch
import os
import sys

GROUPS = [
    ("pixel inputs", "input", ["pix_in_*"]),
    ("pixel outputs", "output", ["pix_out_*"]),
    ("metrology inputs", "input", ["met_tvalid", "met_tlast", "met_tdata*"]),
    ("metrology output", "output", ["met_tready"]),
]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_rows(path):
    """Slack rows: (side, slack, endpoint, startpoint)."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise SystemExit(f"{path}:{number}: unparsed slack row: {line.rstrip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed slack value: {line.rstrip()}")
            rows.append((fields[1], slack, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"{path}: no slack rows")
    return rows


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    run = sys.argv[1]
    modes = sys.argv[2:] or ["func"]
    print(f"{'mode':6} {'corner':16} {'group':17} {'setup ns':>9} {'ends':>5}  {'hold ns':>8} {'ends':>5}  worst setup path")
    for mode in modes:
        for corner in CORNERS:
            path = os.path.join(run, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                raise SystemExit(f"missing {path}")
            rows = read_rows(path)
            for name, direction, patterns in GROUPS:
                found = {}
                for side, slack, endpoint, startpoint in rows:
                    port = startpoint if direction == "input" else endpoint
                    if matches(port, patterns):
                        found.setdefault(side, []).append((slack, startpoint, endpoint))
                if "max" not in found or "min" not in found:
                    raise SystemExit(f"{path}: no setup or no hold row for the {name}")
                setup = min(found["max"])
                hold = min(found["min"])
                print(f"{mode:6} {corner:16} {name:17} {setup[0]:9.3f} {len(found['max']):5d}  "
                      f"{hold[0]:8.3f} {len(found['min']):5d}  {setup[1]} -> {setup[2]}")


if __name__ == "__main__":
    main()
