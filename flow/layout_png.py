#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_png.py
# Small placement picture from an instance dump
# ----------------------------------------------------------------------

import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "cell":  (120, 160, 220),
    "flop":  (40, 90, 180),
    "spare": (230, 60, 40),
    "sram":  (150, 150, 150),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(dump_path, png_path, width=1000):
    boxes = []
    with open(dump_path) as handle:
        for line in handle:
            kind, *values = line.split()
            values = [int(value) for value in values]
            if kind == "die":
                die = values
            else:
                boxes.append((kind, values))

    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # SRAMs first, cells over them, spares last
    for layer in ("sram", "cell", "flop", "spare"):
        for kind, (x0, y0, x1, y1) in boxes:
            if kind != layer:
                continue
            left = int((x0 - die[0]) * scale)
            right = max(left + 1, int((x1 - die[0]) * scale))
            top = height - 1 - int((y1 - die[1]) * scale)
            bottom = max(top + 1, height - 1 - int((y0 - die[1]) * scale))
            image[max(top, 0):bottom, max(left, 0):right] = COLOURS[kind]

    write_png(png_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
