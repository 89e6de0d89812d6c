import re
import struct
import sys
import zlib

import numpy as np

def_path, out_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
die = [int(value) for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
width = 960
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = np.full((height, width, 3), 255, np.uint8)

# Outlines in database units, as the LEF views give them.
block_sizes = {'lane': (110808, 74520), 'fakeregfile_128x64': (8360, 33600), 'fakeram7_128x64': (16720, 21600)}


def box(x0, y0, x1, y1, colour):
    left, right = int(x0 * scale), int(x1 * scale)
    top, bottom = height - 1 - int(y1 * scale), height - 1 - int(y0 * scale)
    image[max(top, 0):bottom + 1, max(left, 0):right + 1] = colour


def dot(x, y, colour, radius):
    column, row = int(x * scale), height - 1 - int(y * scale)
    image[max(row - radius, 0):row + radius + 1, max(column - radius, 0):column + radius + 1] = colour


# PLACEMENT
components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
placed = [(name, master, int(x), int(y), orient) for name, master, x, y, orient in re.findall(
    r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components)]
for name, master, x, y, orient in placed:
    if master in block_sizes:
        dx, dy = block_sizes[master]
        if orient in ('R90', 'R270', 'MXR90', 'MYR90'):
            dx, dy = dy, dx
        box(x, y, x + dx, y + dy, (225, 225, 225) if master == 'lane' else (200, 200, 235))
    elif master.startswith(('SDF', 'DFF')):
        dot(x, y, (170, 170, 170), 0)

# CLOCK CELLS
# Clock gates red, tree buffers green, and the SRAM and tile feeds blue, drawn over the
# tiles (grey), the SRAMs (lavender) and the registers.
for name, master, x, y, orient in placed:
    if master.startswith('ICG'):
        dot(x, y, (220, 40, 40), 2)
    elif re.search(r'_clock_(buffer|repeater_\d+|trim_\d+)$', name):
        dot(x, y, (30, 60, 220), 3)
    elif name.startswith('clkbuf'):
        dot(x, y, (20, 150, 40), 2)

# PNG
rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
with open(out_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(rows, 9)) + chunk(b'IEND', b''))
