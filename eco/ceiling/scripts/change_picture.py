"""Placement with the cells that an ECO added, from a box list and a cell change list

Usage: change_picture.py BOXES CHANGES PICTURE
"""
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow", "scripts"))
from unit_picture import MACRO_EDGE, MACRO_FILL, draw_text, outline, write_png  # noqa: E402

BASE = (200, 200, 200)
ADDED = (230, 25, 75)


def main(boxes_path, changes_path, picture_path):
    added = set()
    for line in open(changes_path):
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"change picture: unreadable line in {changes_path}: {line.strip()}")
        if fields[0] == "added":
            added.add(fields[1].replace("\\", ""))
    die = None
    macros = []
    cells = []
    new = []
    for line in open(boxes_path):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"change picture: unreadable line in {boxes_path}: {line.strip()}")
        kind, name = fields[0], fields[1].split("|")[-1]
        box = [float(value) for value in fields[2:]]
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        elif name in added:
            new.append(box)
        else:
            cells.append(box)
    if die is None or not new:
        raise SystemExit(f"change picture: no die area, or none of the {len(added)} added cells in {boxes_path}")
    print(f"change picture: {len(new)} of {len(added)} added cells drawn, {len(cells)} other cells")

    scale = 0.75
    margin = 12
    die_width = int(round((die[2] - die[0]) * scale))
    die_height = int(round((die[3] - die[1]) * scale))
    size = 2
    labels = [f"added by the eco {len(new)}", f"other cells {len(cells)}", "macros"]
    legend_width = 40 + 6 * size * max(len(label) for label in labels)
    image = numpy.full((die_height + 2 * margin, die_width + legend_width + 3 * margin, 3), 255, dtype=numpy.uint8)

    def pixels(box, grow=0):
        left = margin + int((box[0] - die[0]) * scale) - grow
        right = max(left + 1, margin + int(numpy.ceil((box[2] - die[0]) * scale))) + grow
        bottom = margin + die_height - int((box[1] - die[1]) * scale) + grow
        top = min(bottom - 1, margin + die_height - int(numpy.ceil((box[3] - die[1]) * scale))) - grow
        return left, right, top, bottom

    for box in macros:
        left, right, top, bottom = pixels(box)
        image[top:bottom, left:right] = MACRO_FILL
    for box in cells:
        left, right, top, bottom = pixels(box)
        image[top:bottom, left:right] = BASE
    # Added cells are drawn a pixel larger all round, so that single gates show
    for box in new:
        left, right, top, bottom = pixels(box, 1)
        image[top:bottom, left:right] = ADDED
    for box in macros:
        outline(image, *pixels(box), 2, MACRO_EDGE)
    outline(image, *pixels(die), 1, 0)

    x = die_width + 2 * margin
    y = margin
    for label, colour in zip(labels, [ADDED, BASE, None]):
        if colour is None:
            image[y:y + 7 * size, x:x + 24] = MACRO_FILL
            outline(image, x, x + 24, y, y + 7 * size, 2, MACRO_EDGE)
        else:
            image[y:y + 7 * size, x:x + 24] = colour
        draw_text(image, label, x + 32, y, size)
        y += 12 * size
    write_png(picture_path, image)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3])
