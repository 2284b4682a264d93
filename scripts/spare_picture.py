#!/usr/bin/env python3
import re
import struct
import sys
import zlib

def_path, width, out_path = sys.argv[1:4]
width = int(width)

sizes = {}
for path in sys.argv[4:]:
    macro = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))

with open(def_path) as def_file:
    text = def_file.read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(value) / units for value in
       re.search(r'DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)', text).groups()]
section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
cells = re.findall(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+'
                   r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', section)
missing = sorted({master for name, master, x, y, orient in cells if master not in sizes})
if missing:
    sys.exit(f'spare_picture: no size for {", ".join(missing[:5])} in the LEF files given')

scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
pixels = bytearray(b'\x18\x18\x18' * width * height)


def fill(name, master, x, y, orient, colour, pad=0):
    cell_width, cell_height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        cell_width, cell_height = cell_height, cell_width
    x0, y0 = int(x) / units - die[0], int(y) / units - die[1]
    left, right = int(x0 * scale) - pad, max(int(x0 * scale) + 1, int((x0 + cell_width) * scale)) + pad
    bottom, top = int(y0 * scale) - pad, max(int(y0 * scale) + 1, int((y0 + cell_height) * scale)) + pad
    for row in range(max(0, bottom), min(height, top)):
        line = (height - 1 - row) * width
        for column in range(max(0, left), min(width, right)):
            pixels[3 * (line + column):3 * (line + column) + 3] = colour


# banks, then cells, then the spares on top and a pixel wider, so that a cluster shows at 640 pixels
spares = [cell for cell in cells if cell[0].startswith('spare_')]
if not spares:
    sys.exit(f'spare_picture: no cell named spare_ in {def_path}')
for cell in cells:
    if cell[1].startswith('RM_'):
        fill(*cell, b'\x4a\x5a\x8a')
for cell in cells:
    if cell[1].startswith('sg13g2_') and not re.match(r'sg13g2_(fill|decap)', cell[1]) and not cell[0].startswith('spare_'):
        fill(*cell, b'\x70\x70\x70')
for cell in spares:
    fill(*cell, b'\xff\xb0\x20', pad=1)

raw = b''.join(b'\x00' + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(out_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n')
    out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    out.write(chunk(b'IEND', b''))
print(f'picture: {len(spares)} spares of {len(cells)} cells marked in {out_path}')
