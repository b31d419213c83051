"""Placement coloured by unit, and the extent of each unit, from a box list

Usage: unit_picture.py BOXES PICTURE
"""
import re
import struct
import sys
import zlib

import numpy

UNITS = ["u_stripe_ctrl", "u_line_buffer", "u_window", "u_height_store", "u_classifier",
         "u_kernel_store", "g_lane[*].u_lane", "u_pixel_out", "u_met_decoder", "u_cdc_fifo", "u_cfg"]

# The metrology unit is the decoder and the FIFO's write_clk side: its
# pointer, the entry words and their clock gates, and the synchronizer that
# brings the read pointer over.
METROLOGY = re.compile(r"u_met_decoder\.|u_cdc_fifo\.(write_|g_entry\[|u_read_pointer_sync\.)")

PALETTE = [(0, 130, 200), (245, 130, 48), (60, 180, 75), (128, 0, 0), (145, 30, 180),
           (170, 110, 40), (70, 240, 240), (240, 50, 230), (210, 245, 60), (0, 128, 128),
           (128, 128, 0), (230, 25, 75), (0, 0, 128), (255, 225, 25), (250, 190, 212),
           (170, 255, 195)]
UNASSIGNED = (205, 205, 205)
MACRO_FILL = (238, 238, 226)
MACRO_EDGE = (60, 60, 60)

# 5 x 7 glyphs, one row a number, the leftmost pixel the highest of five
# bits, and an eighth row for descenders
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (0, 0, 15, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14),
    "j": (2, 0, 6, 2, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (0, 0, 30, 17, 17, 30, 16, 16), "q": (0, 0, 15, 17, 17, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31),
    "_": (0, 0, 0, 0, 0, 0, 31), "[": (14, 8, 8, 8, 8, 8, 14), "]": (14, 2, 2, 2, 2, 2, 14),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), "-": (0, 0, 0, 31, 0, 0, 0), " ": (0, 0, 0, 0, 0, 0, 0),
}


def unit_of(name):
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_[a-z_]+)\.", name)
    if not match:
        return None
    unit = match.group(1)
    generic = re.sub(r"\[\d+\]", "[*]", unit)
    return unit if generic in UNITS else None


def unit_order(unit):
    generic = re.sub(r"\[\d+\]", "[*]", unit)
    index = re.search(r"\[(\d+)\]", unit)
    return (UNITS.index(generic), int(index.group(1)) if index else 0)


def extent(boxes):
    array = numpy.array(boxes)
    centres = (array[:, 0:2] + array[:, 2:4]) / 2
    return (len(array), array[:, 0].min(), array[:, 1].min(), array[:, 2].max(), array[:, 3].max(),
            centres[:, 0].mean(), centres[:, 1].mean())


def outline(image, left, right, top, bottom, width, colour):
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


def draw_text(image, text, left, top, size):
    for offset, char in enumerate(text):
        if char not in GLYPHS:
            raise SystemExit(f"unit picture: no glyph for {char!r} in legend text {text!r}")
        for row, bits in enumerate(GLYPHS[char]):
            for column in range(5):
                if bits & (16 >> column):
                    y = top + row * size
                    x = left + (offset * 6 + column) * size
                    image[y:y + size, x:x + size] = 0


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, picture_path):
    die = None
    macros = []
    units = {}
    unassigned = []
    metrology = []
    for line in open(boxes_path):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"unit picture: unreadable line in {boxes_path}: {line.strip()}")
        kind, name = fields[0], fields[1]
        box = [float(value) for value in fields[2:]]
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        else:
            unit = unit_of(name)
            (units.setdefault(unit, []) if unit else unassigned).append(box)
            if METROLOGY.match(name):
                metrology.append(box)
    if die is None or not units:
        raise SystemExit(f"unit picture: {boxes_path} holds no die area or no unit cells")
    missing = [unit for unit in UNITS if not any(unit_order(found)[0] == UNITS.index(unit) for found in units)]
    if missing:
        raise SystemExit(f"unit picture: no cells of {', '.join(missing)}")
    order = sorted(units, key=unit_order)

    for unit in order:
        count, x0, y0, x1, y1, cx, cy = extent(units[unit])
        print(f"unit: {unit} cells {count} bbox {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} centre {cx:.1f} {cy:.1f}")
    count, x0, y0, x1, y1, cx, cy = extent(metrology)
    print(f"unit: metrology cells {count} bbox {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} centre {cx:.1f} {cy:.1f}")
    print(f"unassigned: cells {len(unassigned)}")

    # Die at 0.75 pixel per micron, the legend to its right
    scale = 0.75
    margin = 12
    die_width = int(round((die[2] - die[0]) * scale))
    die_height = int(round((die[3] - die[1]) * scale))
    size = 2
    legend = [(unit, PALETTE[index % len(PALETTE)]) for index, unit in enumerate(order)]
    labels = [f"{unit} {len(units[unit])}" for unit in order] + [f"other cells {len(unassigned)}", "macros"]
    legend_width = 40 + 6 * size * max(len(label) for label in labels)
    width = die_width + legend_width + 3 * margin
    step = 12 * size
    height = max(die_height + 2 * margin, 2 * margin + len(labels) * step)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixels(box):
        left = margin + int((box[0] - die[0]) * scale)
        right = max(left + 1, margin + int(numpy.ceil((box[2] - die[0]) * scale)))
        bottom = margin + die_height - int((box[1] - die[1]) * scale)
        top = min(bottom - 1, margin + die_height - int(numpy.ceil((box[3] - die[1]) * scale)))
        return left, right, top, bottom

    for box in macros:
        left, right, top, bottom = pixels(box)
        image[top:bottom, left:right] = MACRO_FILL
    for box in unassigned:
        left, right, top, bottom = pixels(box)
        image[top:bottom, left:right] = UNASSIGNED
    for unit, colour in legend:
        for box in units[unit]:
            left, right, top, bottom = pixels(box)
            image[top:bottom, left:right] = colour
    for box in macros:
        outline(image, *pixels(box), 2, MACRO_EDGE)
    outline(image, *pixels(die), 1, 0)

    # Legend: a swatch and the cell count of each unit
    x = die_width + 2 * margin
    y = margin
    swatches = [colour for _, colour in legend] + [UNASSIGNED, None]
    for label, colour in zip(labels, swatches):
        if colour is None:
            image[y:y + 7 * size, x:x + 24] = MACRO_FILL
            outline(image, x, x + 24, y, y + 7 * size, 2, MACRO_EDGE)
        else:
            image[y:y + 7 * size, x:x + 24] = colour
        draw_text(image, label, x + 32, y, size)
        y += step

    write_png(picture_path, image)
    print(f"picture: {picture_path} {width} x {height} pixels")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
