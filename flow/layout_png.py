#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_png.py
# Floorplan and unit pictures from a layout dump
# ----------------------------------------------------------------------

import struct
import sys
import zlib

import numpy as np

# ----------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------

# Glyphs are 5 x 9 cells with the baseline on row 7, and rows left out
# at the end are blank.
GLYPHS = {
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... ####. #...# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #.... .###.",
    "d": "....# ....# .#### #...# #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... ####. #...# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... ####. #...# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "-": "..... ..... ..... .###.",
    "[": ".###. .#... .#... .#... .#... .#... .###.",
    "]": ".###. ...#. ...#. ...#. ...#. ...#. .###.",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    " ": "",
}

GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9


def glyph_mask(char):
    rows = GLYPHS[char].split()
    rows += ["....."] * (GLYPH_HEIGHT - len(rows))
    return np.array([[cell == "#" for cell in row] for row in rows])


def text_mask(text, scale):
    columns = []
    for index, char in enumerate(text):
        if index:
            columns.append(np.zeros((GLYPH_HEIGHT, 1), dtype=bool))
        columns.append(glyph_mask(char))
    mask = np.hstack(columns)
    return mask.repeat(scale, axis=0).repeat(scale, axis=1)


# ----------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        ids, kinds, boxes, self.names = [], [], [], []
        self.die = None
        self.straps = []
        self.nets = []
        with open(path) as handle:
            for line in handle:
                record, *fields = line.split()
                if record == "die":
                    self.die = [int(value) for value in fields]
                elif record == "inst":
                    ids.append(int(fields[0]))
                    kinds.append(fields[1])
                    boxes.append([int(value) for value in fields[2:6]])
                    self.names.append(fields[6].replace("\\", ""))
                elif record == "strap":
                    self.straps.append((fields[0], fields[1], [int(value) for value in fields[2:6]]))
                elif record == "net":
                    self.nets.append([int(value) for value in fields])
        if self.die is None:
            sys.exit(f"layout_png: {path} has no die area")

        self.kinds = np.array(kinds)
        self.boxes = np.array(boxes, dtype=np.int64).reshape(-1, 4)
        row_of = {inst_id: row for row, inst_id in enumerate(ids)}
        self.nets = [[row_of[inst_id] for inst_id in net if inst_id in row_of] for net in self.nets]


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# The first matching prefix is taken, so the FFT lanes come before the
# rest of u_fft.
UNITS = [
    ("u_ldl solver",    "u_ldl.",            (225, 120, 30)),
    ("u_estimator",     "u_estimator.",      (50, 155, 70)),
    ("u_fft lane 0",    "u_fft.g_lane[0].",  (40, 90, 200)),
    ("u_fft lane 1",    "u_fft.g_lane[1].",  (150, 65, 185)),
    ("u_fft rest",      "u_fft.",            (40, 175, 190)),
    ("other",           "",                  (205, 190, 140)),
]
OTHER = len(UNITS) - 1


# Named instances (registers and cells that kept their hierarchical
# prefix) take the unit of the prefix. Every other cell takes the unit
# held by most of the labelled instances on its nets. This is repeated
# until no cell changes, at most ten rounds, because each round reaches
# one cell further into a cone.
def unit_labels(layout, max_rounds=10):
    count = len(layout.names)
    labels = np.full(count, -1)
    for row, name in enumerate(layout.names):
        if "." not in name:
            continue
        labels[row] = next(unit for unit, (_, prefix, _) in enumerate(UNITS) if name.startswith(prefix))

    # Spare cells belong to no unit and sit on tie nets only
    spare = layout.kinds == "spare"
    labels[spare] = OTHER

    empty = [np.zeros(0, dtype=np.int64)]
    pin_net = np.concatenate(empty + [np.full(len(net), index) for index, net in enumerate(layout.nets)])
    pin_inst = np.concatenate(empty + [np.array(net, dtype=np.int64) for net in layout.nets])
    keep = ~spare[pin_inst]
    pin_net, pin_inst = pin_net[keep], pin_inst[keep]

    print(f"units: {np.count_nonzero(labels >= 0)} of {count} instances named")
    for round_index in range(max_rounds):
        known = labels[pin_inst] >= 0
        net_votes = np.zeros((len(layout.nets), len(UNITS)))
        np.add.at(net_votes, (pin_net[known], labels[pin_inst[known]]), 1)

        votes = np.zeros((count, len(UNITS)))
        np.add.at(votes, pin_inst, net_votes[pin_net])
        chosen = (labels < 0) & (votes.sum(axis=1) > 0)
        if not chosen.any():
            break
        labels[chosen] = votes[chosen].argmax(axis=1)
        print(f"units: round {round_index + 1} labelled {np.count_nonzero(chosen)}")

    print(f"units: {np.count_nonzero(labels < 0)} left without a unit")
    labels[labels < 0] = OTHER
    return labels


# ----------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------

SUBSAMPLE = 4


class Canvas:
    def __init__(self, die, width, margin=10, footer=0):
        self.die = die
        self.margin = margin
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.die_height = int(round((die[3] - die[1]) * self.scale))
        self.image = np.full((self.die_height + 2 * margin + footer, width, 3), 255.0)

    def pixels(self, boxes, factor=1):
        boxes = np.asarray(boxes, dtype=float).reshape(-1, 4)
        left = self.margin + (boxes[:, 0] - self.die[0]) * self.scale
        right = self.margin + (boxes[:, 2] - self.die[0]) * self.scale
        top = self.margin + (self.die[3] - boxes[:, 3]) * self.scale
        bottom = self.margin + (self.die[3] - boxes[:, 1]) * self.scale
        return [np.round(edge * factor).astype(np.int64) for edge in (left, top, right, bottom)]

    def coverage(self, boxes):
        # Boxes are summed on a finer grid and averaged down, so a cell
        # smaller than a pixel shows as a lighter shade.
        height, width, _ = self.image.shape
        fine = np.zeros((height * SUBSAMPLE + 1, width * SUBSAMPLE + 1))
        if len(boxes):
            left, top, right, bottom = self.pixels(boxes, SUBSAMPLE)
            right = np.maximum(right, left + 1)
            bottom = np.maximum(bottom, top + 1)
            np.add.at(fine, (top, left), 1)
            np.add.at(fine, (top, right), -1)
            np.add.at(fine, (bottom, left), -1)
            np.add.at(fine, (bottom, right), 1)
        fine = np.minimum(fine.cumsum(axis=0).cumsum(axis=1), 1)[:-1, :-1]
        return fine.reshape(height, SUBSAMPLE, width, SUBSAMPLE).mean(axis=(1, 3))

    def paint(self, coverage, colour, alpha=1.0):
        weight = (coverage * alpha)[:, :, None]
        self.image = self.image * (1 - weight) + np.array(colour, dtype=float) * weight

    def fill(self, left, top, right, bottom, colour):
        self.image[top:bottom, left:right] = colour

    def frame(self, left, top, right, bottom, colour):
        self.image[top, left:right] = colour
        self.image[bottom - 1, left:right] = colour
        self.image[top:bottom, left] = colour
        self.image[top:bottom, right - 1] = colour

    def text(self, x, y, text, scale, colour=(25, 25, 25)):
        mask = text_mask(text, scale)
        self.image[y:y + mask.shape[0], x:x + mask.shape[1]][mask] = colour
        return mask.shape

    def label(self, centre_x, centre_y, text, scale):
        height, width = text_mask(text, scale).shape
        pad = scale
        left = centre_x - width // 2
        top = centre_y - height // 2
        self.fill(left - pad, top - pad, left + width + pad, top + height + pad, (250, 250, 240))
        self.text(left, top, text, scale)

    def write(self, path):
        image = np.clip(np.round(self.image), 0, 255).astype(np.uint8)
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


# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

SRAM_FILL = (170, 170, 170)
SRAM_EDGE = (90, 90, 90)
DIE_EDGE = (40, 40, 40)
CELL_COLOUR = (95, 140, 205)
SPARE_COLOUR = (225, 60, 40)
GRID_COLOUR = (120, 90, 40)
GRID_ALPHA = 0.3


def draw_srams(canvas, layout):
    rows = np.flatnonzero(layout.kinds == "sram")
    left, top, right, bottom = canvas.pixels(layout.boxes[rows])
    for index, row in enumerate(rows):
        canvas.fill(left[index], top[index], right[index], bottom[index], SRAM_FILL)
        canvas.frame(left[index], top[index], right[index], bottom[index], SRAM_EDGE)

        name = layout.names[row].split(".u_macro")[0]
        width = right[index] - left[index]
        height = bottom[index] - top[index]
        scale = 3
        while scale > 1 and (len(name) * 6 * scale > 0.8 * width or GLYPH_HEIGHT * scale > 0.8 * height):
            scale -= 1
        canvas.label((left[index] + right[index]) // 2, (top[index] + bottom[index]) // 2, name, scale)


def draw_die(canvas):
    left, top, right, bottom = canvas.pixels(canvas.die)
    canvas.frame(left[0] - 1, top[0] - 1, right[0] + 1, bottom[0] + 1, DIE_EDGE)


def floorplan(layout, path, width):
    canvas = Canvas(layout.die, width)
    cells = layout.kinds == "cell"
    canvas.paint(canvas.coverage(layout.boxes[cells]), CELL_COLOUR)
    canvas.paint(canvas.coverage(layout.boxes[layout.kinds == "spare"]), SPARE_COLOUR)
    draw_srams(canvas, layout)

    # Via landing pads on Metal5 are left out, only straps are drawn
    straps = [box for _, _, box in layout.straps if max(box[2] - box[0], box[3] - box[1]) > 20000]
    canvas.paint(canvas.coverage(straps), GRID_COLOUR, GRID_ALPHA)

    draw_die(canvas)
    canvas.write(path)


def units(layout, path, width):
    scale = 2
    row_height = GLYPH_HEIGHT * scale + 8
    columns = 3
    footer = 2 * row_height + 8
    canvas = Canvas(layout.die, width, footer=footer)

    labels = unit_labels(layout)
    placed = layout.kinds != "sram"
    for unit, (name, _, colour) in enumerate(UNITS):
        chosen = placed & (labels == unit)
        canvas.paint(canvas.coverage(layout.boxes[chosen]), colour)
        print(f"units: {name:<14} {np.count_nonzero(chosen):>7} cells")
    draw_srams(canvas, layout)
    draw_die(canvas)

    # Legend
    top = canvas.margin + canvas.die_height + 12
    column_width = (width - 2 * canvas.margin) // columns
    swatch = 7 * scale
    for unit, (name, _, colour) in enumerate(UNITS):
        x = canvas.margin + (unit % columns) * column_width
        y = top + (unit // columns) * row_height
        canvas.fill(x, y, x + swatch, y + swatch, colour)
        canvas.frame(x, y, x + swatch, y + swatch, DIE_EDGE)
        canvas.text(x + swatch + 8, y, name, scale)

    canvas.write(path)


PICTURES = {"floorplan": floorplan, "units": units}


def main(argv):
    if len(argv) not in (4, 5) or argv[1] not in PICTURES:
        sys.exit("usage: layout_png.py floorplan|units DUMP PICTURE.png [WIDTH]")
    width = int(argv[4]) if len(argv) == 5 else 1000
    PICTURES[argv[1]](Layout(argv[2]), argv[3], width)


if __name__ == "__main__":
    main(sys.argv)
