#!/usr/bin/env python3
"""Draws the placement of a layout, with the cells that another layout lacks in red.

usage: eco_picture.py FINAL.def START.def WIDTH OUT.png LEF...
"""

import re
import struct
import sys
import zlib

final_path, start_path, width, out_path = sys.argv[1:5]
width = int(width)

sizes = {}
for path in sys.argv[5:]:
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))


def components(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                             section):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


die, final = components(final_path)
_, start = components(start_path)
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
pixels = bytearray(b'\x18\x18\x18' * width * height)


def fill(x0, y0, x1, y1, colour):
    left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
    bottom, top = int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))
    for row in range(max(0, bottom), min(height, top)):
        line = (height - 1 - row) * width
        for column in range(max(0, left), min(width, right)):
            pixels[3 * (line + column):3 * (line + column) + 3] = colour


# banks, then cells, then the new cells on top
new = [name for name in final if name not in start and not final[name][0].startswith('sg13g2_fill')]
for name, (master, x, y, orient) in final.items():
    if master.startswith('RM_'):
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        fill(x, y, x + w, y + h, b'\x4a\x5a\x8a')
for name, (master, x, y, orient) in final.items():
    if master.startswith('sg13g2_') and not master.startswith('sg13g2_fill') and name not in new:
        w, h = sizes.get(master, (1.0, 3.78))
        fill(x, y, x + w, y + h, b'\x9a\x9a\x9a')
for name in new:
    master, x, y, orient = final[name]
    w, h = sizes.get(master, (1.0, 3.78))
    fill(x, y, x + w, y + h, b'\xe0\x20\x20')

raw = b''.join(b'\x00' + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(out_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n')
    out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    out.write(chunk(b'IEND', b''))
print(f'picture: {len(new)} new cells of {len(final)} marked in {out_path}')
