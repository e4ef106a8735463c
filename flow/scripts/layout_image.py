import os
import struct
import sys
import zlib

import numpy
import odb

PIXELS_PER_UM = 0.5
BIN_UM = 20.0
LEGEND_PX = 70
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")

# 5 x 7 glyphs for the labels, one string per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
}


def heat(value):
    stops = [(0.0, (235, 240, 250)), (0.25, (80, 150, 230)), (0.5, (60, 190, 90)),
             (0.75, (240, 210, 40)), (1.0, (210, 40, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
        self.height = height
        self.width = width

    def fill(self, x0, y0, x1, y1, color):
        # y grows upwards in the layout and downwards in the image
        x0, x1 = sorted((int(x0), int(x1)))
        y0, y1 = sorted((int(y0), int(y1)))
        x0 = max(x0, 0)
        y0 = max(y0, 0)
        x1 = min(x1, self.width - 1)
        y1 = min(y1, self.height - 1)
        if x1 < x0 or y1 < y0:
            return
        self.pixels[self.height - 1 - y1:self.height - y0, x0:x1 + 1] = color

    def outline(self, x0, y0, x1, y1, color, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness - 1, color)
        self.fill(x0, y1 - thickness + 1, x1, y1, color)
        self.fill(x0, y0, x0 + thickness - 1, y1, color)
        self.fill(x1 - thickness + 1, y0, x1, y1, color)

    def text(self, x, y, string, color, scale=3):
        for index, char in enumerate(string):
            glyph = GLYPHS[char]
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        left = x + (index * 6 + column) * scale
                        top = y + (6 - row) * scale
                        self.fill(left, top, left + scale - 1, top + scale - 1, color)

    def write_png(self, path):
        raw = b"".join(b"\x00" + row.tobytes() for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def macro_label(name, master):
    numbers = [part for part in "".join(c if c.isdigit() else " " for c in name.replace("u_macro", "")).split()]
    index = numbers[-1] if numbers else ""
    if "1P_256x64" in master:
        return "T" + index
    if "2P_256x32" in master:
        return "P" + index
    return "Q" + index


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -exit layout_image.py DATABASE.odb IMAGE.png")
    path, image_path = sys.argv[1:]
    if not os.path.isfile(path):
        raise SystemExit(f"ERROR: database not found: {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = PIXELS_PER_UM / units
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    canvas = Canvas(width + LEGEND_PX, height)

    # cell density per bin
    bin_dbu = BIN_UM * units
    columns = int(die.dx() / bin_dbu) + 1
    rows = int(die.dy() / bin_dbu) + 1
    density = numpy.zeros((rows, columns))
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            continue
        box = inst.getBBox()
        column = int((box.xMin() + box.xMax()) / 2 / bin_dbu)
        row = int((box.yMin() + box.yMax()) / 2 / bin_dbu)
        density[row, column] += box.getDX() * box.getDY()
        placed += 1
    if placed == 0:
        raise SystemExit(f"ERROR: no placed cells in {path}")
    density /= bin_dbu * bin_dbu
    bin_px = BIN_UM * PIXELS_PER_UM
    for row in range(rows):
        for column in range(columns):
            if density[row, column] > 0:
                canvas.fill(column * bin_px, row * bin_px, (column + 1) * bin_px - 1, (row + 1) * bin_px - 1,
                            heat(density[row, column]))

    # keep-out areas
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        canvas.outline(box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale, (230, 140, 30))

    # macros, with their pin edge drawn heavy
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = (v * scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        canvas.fill(x0, y0, x1, y1, (175, 180, 190))
        canvas.outline(x0, y0, x1, y1, (40, 40, 40))
        if inst.getOrient() == "MX":
            canvas.fill(x0, y1 - 3, x1, y1, (20, 40, 140))
        else:
            canvas.fill(x0, y0, x1, y0 + 3, (20, 40, 140))
        canvas.text((x0 + x1) / 2 - 15, (y0 + y1) / 2 - 10, macro_label(inst.getName(), master.getName()), (20, 20, 20))

    # supply buses and pins
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        color = (200, 0, 0) if bterm.getSigType() == "POWER" else (0, 0, 200) if supply else (120, 0, 160)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x0, y0, x1, y1 = (v * scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                grow = 0 if supply else 1
                canvas.fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, color)
    canvas.outline(0, 0, width - 1, height - 1, (0, 0, 0))
    core = block.getCoreArea()
    canvas.outline(core.xMin() * scale, core.yMin() * scale, core.xMax() * scale, core.yMax() * scale, (90, 90, 90))

    # density scale, 0 to 100%
    bar_x = width + 15
    bar_bottom = 40
    bar_top = height - 60
    for y in range(bar_bottom, bar_top):
        canvas.fill(bar_x, y, bar_x + 20, y, heat((y - bar_bottom) / (bar_top - bar_bottom)))
    canvas.outline(bar_x, bar_bottom, bar_x + 20, bar_top, (0, 0, 0))
    canvas.text(bar_x, bar_bottom - 25, "0%", (0, 0, 0), 2)
    canvas.text(bar_x - 8, bar_top + 10, "100%", (0, 0, 0), 2)
    canvas.write_png(image_path)
    print(f"wrote {image_path}: {width + LEGEND_PX} x {height} px, {placed} cells, bins of {BIN_UM:.0f} um")


if __name__ == "__main__":
    main()
