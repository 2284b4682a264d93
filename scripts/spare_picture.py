#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument('def_path')
parser.add_argument('width', type=int)
parser.add_argument('out_path')
parser.add_argument('lef_paths', nargs='+')
parser.add_argument('--used', help='spare list whose used spares are marked in red, with a legend')
parser.add_argument('--mark', nargs='+', default=[], help='name prefixes of cells marked in cyan as the memory test, '
                    'with a legend')
parser.add_argument('--mark-label', default='memory test', help='legend of the cells marked in cyan')
arguments = parser.parse_args()
def_path, width, out_path = arguments.def_path, arguments.width, arguments.out_path

sizes = {}
for path in arguments.lef_paths:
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


# banks, then cells, then the spares on top and a pixel wider, so that a cluster shows at 640 pixels, and spares in
# use two pixels wider
spares = [cell for cell in cells if cell[0].startswith('spare_')]
if not spares:
    sys.exit(f'spare_picture: no cell named spare_ in {def_path}')
for cell in cells:
    if cell[1].startswith('RM_'):
        fill(*cell, b'\x4a\x5a\x8a')
for cell in cells:
    if cell[1].startswith('sg13g2_') and not re.match(r'sg13g2_(fill|decap)', cell[1]) and not cell[0].startswith('spare_'):
        fill(*cell, b'\x70\x70\x70')
used = set()
if arguments.used:
    with open(arguments.used) as spare_list:
        rows = [line.split() for line in spare_list if line.strip() and not line.startswith('#')]
    listed = {row[0] for row in rows}
    used = {row[0] for row in rows if len(row) > 6 and row[6] == 'used'}
    placed = {cell[0] for cell in spares}
    if listed != placed:
        sys.exit(f'spare_picture: {arguments.used} lists {len(listed)} spares, {def_path} places {len(placed)} '
                 f'({len(listed ^ placed)} differ)')
marked = [cell for cell in cells if any(cell[0].startswith(prefix) for prefix in arguments.mark)]
if arguments.mark and not marked:
    sys.exit(f'spare_picture: no cell named {" or ".join(arguments.mark)} in {def_path}')
for cell in marked:
    fill(*cell, b'\x30\xd8\xe8', pad=1)
for cell in spares:
    if cell[0] not in used:
        fill(*cell, b'\xff\xb0\x20', pad=1)
for cell in spares:
    if cell[0] in used:
        fill(*cell, b'\xff\x20\x20', pad=2)

# legend under the layout, in a 5 by 8 pixel font drawn at twice its size
glyphs = {
    'a': '...........###.....#.#####...#.####.....', 'b': '#....#....####.#...##...##...#####......',
    'c': '...........#####....#....#.....####.....', 'e': '...........###.#...#######.....###......',
    'i': '..#........##....#....#....#...###......', 'k': '#....#....#..#.#.#..##...#.#..#..#......',
    'l': '.##....#....#....#....#....#...###......', 'n': '..........####.#...##...##...##...#.....',
    'p': '..........####.#...##...#####.#....#....', 'r': '..........#.##.##..##....#....#.........',
    's': '...........#####.....###.....#####......', 'u': '..........#...##...##...##..##.##.#.....',
    'm': '..........##.#.#.#.##.#.##.#.##.#.#.....', 'o': '...........###.#...##...##...#.###......',
    't': '.#....#...####..#....#....#..#..##......', 'y': '..........#...##...##...#.####....#.###.',
    ' ': '.' * 40,
}


def dot(column, row, colour):
    if 0 <= column < width and 0 <= row < height:
        pixels[3 * (row * width + column):3 * (row * width + column) + 3] = colour


if arguments.used or arguments.mark:
    scale, gap = 2, 6
    strip = 8 * scale + 2 * gap
    pixels += bytearray(b'\x18\x18\x18' * width * strip)
    height += strip
    column = gap
    top = height - strip + gap
    legend = [('banks', b'\x4a\x5a\x8a'), ('cells', b'\x70\x70\x70'), ('spares', b'\xff\xb0\x20')]
    if arguments.used:
        legend.append(('spares in use', b'\xff\x20\x20'))
    if arguments.mark:
        legend.append((arguments.mark_label, b'\x30\xd8\xe8'))
    for label, colour in legend:
        for row in range(top + 2 * scale, top + 7 * scale):
            for swatch in range(column, column + 5 * scale):
                dot(swatch, row, colour)
        column += 5 * scale + gap
        for letter in label:
            for index, mark in enumerate(glyphs[letter]):
                if mark != '#':
                    continue
                for dy in range(scale):
                    for dx in range(scale):
                        dot(column + (index % 5) * scale + dx, top + (index // 5) * scale + dy, b'\xe0\xe0\xe0')
            column += 6 * scale
        column += 3 * gap

raw = b''.join(b'\x00' + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(out_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n')
    out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    out.write(chunk(b'IEND', b''))
print(f'picture: {len(spares)} spares of {len(cells)} cells marked, {len(used)} of them in use, '
      f'{len(marked)} cells marked as {arguments.mark_label}, in {out_path}')
