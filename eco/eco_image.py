#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib


def read_components(path):
    die = None
    units = 1000
    cells = {}
    component = re.compile(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as layout:
        in_components = False
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                found = component.match(line)
                if found:
                    name, master, x, y = found.groups()
                    cells[name] = (master, int(x), int(y))
    if die is None or not cells:
        sys.exit(f'ECO IMAGE FAIL: no die area or no placed component in {path}')
    return die, units, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif words[:1] == ['SIZE'] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels, width, height):
    def chunk(tag, data):
        body = tag + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, 'wb') as image:
        image.write(b'\x89PNG\r\n\x1a\n')
        image.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        image.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='final DEF of the start')
    parser.add_argument('eco', help='final DEF of the ECO')
    parser.add_argument('image')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--width', type=int, default=900)
    parser.add_argument('--wires', help='new and rerouted wires, as the refill ECO lists them (kind, layer, box)')
    args = parser.parse_args()

    die, units, start = read_components(args.start)
    _, _, eco = read_components(args.eco)
    sizes = read_sizes(args.lef)
    added = [name for name in eco if name not in start and not eco[name][0].startswith('sg13g2_fill')]
    removed = [name for name in start if name not in eco and not start[name][0].startswith('sg13g2_fill')]

    width = args.width
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x, y, colour, radius=0):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    offset = ((row + dy) * width + column + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    # SRAMs as boxes, start cells as a grey density, then the ECO's cells
    for name, (master, x, y) in eco.items():
        if master in sizes:
            span_x, span_y = sizes[master]
            left = int((x - die[0]) * scale)
            right = int((x + span_x * units - die[0]) * scale)
            top = height - 1 - int((y + span_y * units - die[1]) * scale)
            bottom = height - 1 - int((y - die[1]) * scale)
            for row in range(max(top, 0), min(bottom, height - 1) + 1):
                for column in range(max(left, 0), min(right, width - 1) + 1):
                    offset = (row * width + column) * 3
                    pixels[offset:offset + 3] = bytes((200, 205, 220))
    for name, (master, x, y) in eco.items():
        if master not in sizes and not master.startswith('sg13g2_fill') and name not in added:
            paint(x, y, (150, 150, 150))
    wires = 0
    if args.wires:
        with open(args.wires) as listing:
            for line in listing:
                kind, _, *box = line.split('\t')
                if kind not in ('signal', 'clock'):
                    continue
                x1, y1, x2, y2 = (int(value) for value in box)
                for column in range(int((x1 - die[0]) * scale), int((x2 - die[0]) * scale) + 1):
                    for row in range(height - 1 - int((y2 - die[1]) * scale), height - int((y1 - die[1]) * scale)):
                        if 0 <= column < width and 0 <= row < height:
                            offset = (row * width + column) * 3
                            pixels[offset:offset + 3] = bytes((255, 150, 0))
                wires += 1
    for name in removed:
        paint(start[name][1], start[name][2], (0, 90, 255), 3)
    for name in added:
        paint(eco[name][1], eco[name][2], (230, 0, 0), 2)

    write_png(args.image, pixels, width, height)
    print(f'ECO IMAGE: {len(added)} cells added (red), {len(removed)} removed (blue), '
          + (f'{wires} wire shapes (orange), ' if args.wires else '') + f'{width} x {height} pixels')


if __name__ == '__main__':
    main()
