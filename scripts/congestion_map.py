#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib


def read_markers(path):
    markers = []
    pattern = re.compile(r"capacity:(\d+) usage:(\d+)")
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    kind = None
    load = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            elif "comment:" in line:
                found = pattern.search(line)
                if not found:
                    sys.exit(f"congestion map: cannot read '{line.strip()}' in {path}")
                capacity, usage = map(int, found.groups())
                load = (capacity, usage)
            elif "bbox =" in line:
                found = box.search(line)
                if not found or load is None:
                    sys.exit(f"congestion map: cannot read '{line.strip()}' in {path}")
                markers.append((kind, *map(float, found.groups()), *load))
                load = None
    return markers


def read_def(path, sizes):
    die = None
    macros = []
    units = 1000
    with open(path) as layout:
        in_components = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", line)))
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                if len(words) > 2 and words[2] in sizes:
                    found = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                    if found:
                        x, y = int(found.group(1)) / units, int(found.group(2)) / units
                        width, height = sizes[words[2]]
                        if found.group(3) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"congestion map: no DIEAREA in {path}")
    return die, macros


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    markers = read_markers(args.report)
    die, macros = read_def(args.def_file, read_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale)
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                at = (y * width + x) * 3
                pixels[at:at + 3] = bytes(colour)

    for box in macros:
        fill(box, (70, 70, 90))
    # Overflow in tracks, both directions added: yellow for a few, red for many.
    overflow = {}
    for kind, x0, y0, x1, y1, capacity, usage in markers:
        key = (x0, y0, x1, y1)
        overflow[key] = overflow.get(key, 0) + max(0, usage - capacity)
    for key, tracks in overflow.items():
        if tracks <= 0:
            continue
        level = min(1.0, tracks / 12.0)
        fill(key, (255, int(230 * (1 - level)), 0))
    write_png(args.png, pixels, width, height)
    print(f"congestion map: {len(markers)} markers, {len(overflow)} gcells, "
          f"{sum(overflow.values())} tracks over, {len(macros)} macros")


if __name__ == "__main__":
    main()
