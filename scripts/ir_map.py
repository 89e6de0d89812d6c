#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import zlib

PIXELS_PER_UM = 8
BIN_UM = 1.0
MARGIN = 16
BAR_WIDTH = 18
WHITE = (255, 255, 255)
EMPTY = (64, 64, 64)
INK = (0, 0, 0)

# COLOUR SCALE
# Low drop is dark blue, high drop is red.
PALETTE = [
    (0.00, (20, 30, 110)),
    (0.25, (40, 120, 220)),
    (0.50, (60, 200, 140)),
    (0.75, (250, 220, 60)),
    (1.00, (215, 40, 30)),
]

# GLYPHS
# Five pixels high, drawn at three times that size.
FONT = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "-": ["000", "000", "111", "000", "000"],
    " ": ["000", "000", "000", "000", "000"],
    "m": ["00000", "00000", "11110", "10101", "10101"],
    "a": ["000", "110", "011", "101", "111"],
    "x": ["000", "101", "010", "101", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["011", "100", "010", "001", "110"],
}
GLYPH_SCALE = 3


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, self.height)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def text(self, x, y, string, colour=INK):
        for char in string:
            glyph = FONT.get(char, FONT[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * GLYPH_SCALE, y + row * GLYPH_SCALE,
                                  x + (column + 1) * GLYPH_SCALE, y + (row + 1) * GLYPH_SCALE, colour)
            x += (len(glyph[0]) + 1) * GLYPH_SCALE

    def write_png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(string):
    return sum((len(FONT.get(char, FONT[" "])[0]) + 1) * GLYPH_SCALE for char in string)


def colour_of(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(PALETTE, PALETTE[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return PALETTE[-1][1]


# READING
def read_points(path):
    try:
        with open(path, newline="") as handle:
            return parse_points(handle)
    except OSError as error:
        raise ValueError(f"cannot open: {error.strerror}")
    except (UnicodeDecodeError, csv.Error):
        raise ValueError("not a CSV text file")


def parse_points(handle):
    reader = csv.DictReader(handle)
    if reader.fieldnames is None:
        raise ValueError("empty file")
    missing = {"x_um", "y_um", "drop_mv"} - set(reader.fieldnames)
    if missing:
        raise ValueError(f"no column {', '.join(sorted(missing))} in the header")
    points = []
    for record in reader:
        try:
            x, y, drop = (float(record[key]) for key in ("x_um", "y_um", "drop_mv"))
        except (TypeError, ValueError):
            raise ValueError(f"line {reader.line_num}: not a number in x_um, y_um or drop_mv")
        if not all(math.isfinite(value) for value in (x, y, drop)):
            raise ValueError(f"line {reader.line_num}: value is not finite")
        points.append((x, y, drop, record.get("instance") or "?"))
    if not points:
        raise ValueError("no data rows")
    return points


# BINNING
# Each bin of a micron shows the largest drop in it. An empty bin takes the mean of its
# filled neighbours, twice over, which closes the gaps between rails.
def bin_points(points, width, height):
    columns = max(1, math.ceil(width / BIN_UM))
    rows = max(1, math.ceil(height / BIN_UM))
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = min(max(int(x / BIN_UM), 0), columns - 1)
        row = min(max(int(y / BIN_UM), 0), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    for _ in range(2):
        filled = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None:
                    continue
                near = [grid[r][c] for r in range(row - 1, row + 2) for c in range(column - 1, column + 2)
                        if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                if near:
                    filled[row][column] = sum(near) / len(near)
        grid = filled
    return grid


# DRAWING
def render(points, width, height, low, high, label, path):
    grid = bin_points(points, width, height)
    rows, columns = len(grid), len(grid[0])
    map_width = round(width * PIXELS_PER_UM)
    map_height = round(height * PIXELS_PER_UM)
    ticks = [low + (high - low) * step / 4 for step in range(5)]
    tick_labels = [f"{value:.2f}" for value in ticks]
    title = f"{label} max {max(p[2] for p in points):.3f} mV".strip()
    title_height = 5 * GLYPH_SCALE + MARGIN
    bar_x = MARGIN + map_width + MARGIN
    image_width = bar_x + BAR_WIDTH + 8 + max(text_width(text) for text in tick_labels) + MARGIN
    image_height = title_height + map_height + 2 * MARGIN
    image = Image(image_width, image_height)
    image.text(MARGIN, MARGIN // 2, title)

    top = title_height + MARGIN // 2
    span = (high - low) or 1.0
    for py in range(map_height):
        row = min(int((map_height - 1 - py) / PIXELS_PER_UM / BIN_UM), rows - 1)
        line = image.rows[top + py]
        for px in range(map_width):
            column = min(int(px / PIXELS_PER_UM / BIN_UM), columns - 1)
            value = grid[row][column]
            colour = EMPTY if value is None else colour_of((value - low) / span)
            offset = 3 * (MARGIN + px)
            line[offset:offset + 3] = bytes(colour)
    for px in range(-1, map_width + 1):
        image.set(MARGIN + px, top - 1, INK)
        image.set(MARGIN + px, top + map_height, INK)
    for py in range(-1, map_height + 1):
        image.set(MARGIN - 1, top + py, INK)
        image.set(MARGIN + map_width, top + py, INK)

    # Worst point: a ring with a cross, white inside black.
    x, y, drop, _ = max(points, key=lambda point: point[2])
    centre_x = MARGIN + round(x * PIXELS_PER_UM)
    centre_y = top + map_height - 1 - round(y * PIXELS_PER_UM)
    for radius, colour in ((11, INK), (10, WHITE), (9, INK)):
        for step in range(360):
            angle = math.radians(step)
            image.set(centre_x + round(radius * math.cos(angle)), centre_y + round(radius * math.sin(angle)), colour)
    for offset in range(-16, 17):
        if abs(offset) > 3:
            image.set(centre_x + offset, centre_y, WHITE)
            image.set(centre_x, centre_y + offset, WHITE)

    # Colour bar, high at the top.
    for py in range(map_height):
        colour = colour_of(1.0 - py / max(map_height - 1, 1))
        image.fill(bar_x, top + py, bar_x + BAR_WIDTH, top + py + 1, colour)
    for step, text in enumerate(tick_labels):
        py = top + map_height - 1 - round(step / 4 * (map_height - 1))
        image.fill(bar_x + BAR_WIDTH, py, bar_x + BAR_WIDTH + 5, py + 1, INK)
        image.text(bar_x + BAR_WIDTH + 8, min(max(py - 7, top), top + map_height - 15), text)
    image.text(bar_x, MARGIN // 2, "mV")
    image.write_png(path)


def main():
    parser = argparse.ArgumentParser(description="Draw a heat map of the IR drop of one supply net.")
    parser.add_argument("csv", help="drop by instance: x_um, y_um and drop_mv columns")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um (default: the extent of the points)")
    parser.add_argument("--range", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="colour scale in mV (default: the smallest and largest drop)")
    parser.add_argument("--label", default="", help="net name for the title")
    args = parser.parse_args()

    try:
        points = read_points(args.csv)
    except ValueError as error:
        print(f"ir_map: {args.csv}: {error}", file=sys.stderr)
        return 1

    width, height = args.die or (max(p[0] for p in points), max(p[1] for p in points))
    low, high = args.range or (min(p[2] for p in points), max(p[2] for p in points))
    if width <= 0 or height <= 0 or high < low:
        print(f"ir_map: {args.csv}: bad die or range", file=sys.stderr)
        return 1
    render(points, width, height, low, high, args.label, args.png)

    x, y, drop, instance = max(points, key=lambda point: point[2])
    print(f"{args.csv}: worst drop {drop:.3f} mV at {instance} ({x:.2f}, {y:.2f} um), "
          f"{len(points)} points, map {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
