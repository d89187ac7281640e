import argparse
import os
import re
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)


def fail(message):
    print(f"ACTIV CLEAR FAIL: {message}")
    sys.exit(1)


# The Activ fill's space to a cell, as flow/frontend_fill.py keeps it.
def cell_space():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "frontend_fill.py")
    found = re.search(r"^CELL_SPACE\s*=\s*([0-9.]+)", open(path).read(), re.M)
    if not found:
        fail(f"no CELL_SPACE in {path}")
    return float(found.group(1))


def components(path):
    cells = {}
    units = 1000
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells, units
            elif inside:
                found = pattern.match(line)
                if found:
                    name, master, x, y = found.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y))
    fail(f"no COMPONENTS section in {path}")


def sizes(path):
    found = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="final GDS with its Activ fill")
    parser.add_argument("start_def", help="final DEF of the start")
    parser.add_argument("def_path", help="final DEF of the ECO")
    parser.add_argument("--lef", required=True, help="LEF of the standard cells")
    parser.add_argument("--plant", action="store_true", help="adds one Activ fill shape over a new cell first")
    args = parser.parse_args()

    space = cell_space()
    start, _ = components(args.start_def)
    placed, units = components(args.def_path)
    new = {name: value for name, value in placed.items() if name not in start and not value[0].startswith("sg13g2_fill")}
    print(f"Activ fill beside the new cells of {args.gds}")
    if not new:
        fail(f"no new cell in {args.def_path} against {args.start_def}")
    cell_sizes = sizes(args.lef)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    scale = 1.0 / (units * dbu)
    outlines = db.Region()
    first = None
    for name, (master, x, y) in sorted(new.items()):
        if master not in cell_sizes:
            fail(f"no size for {master} of {name} in {args.lef}")
        width, height = cell_sizes[master]
        left, bottom = int(round(x * scale)), int(round(y * scale))
        box = db.Box(left, bottom, left + int(round(width / dbu)), bottom + int(round(height / dbu)))
        outlines.insert(box)
        first = first or (name, box)

    index = layout.find_layer(*ACTIV_FILL)
    fill = db.Region(top.shapes(index)) if index is not None else db.Region()
    if fill.is_empty():
        fail(f"no Activ fill on {ACTIV_FILL[0]}/{ACTIV_FILL[1]} in the top cell")
    if args.plant:
        name, box = first
        fill.insert(db.Box(box.left, box.bottom, box.left + int(round(1.2 / dbu)), box.bottom + int(round(1.2 / dbu))))
        print(f"planted a 1.2 um Activ fill shape at the corner of {name}")
    near = fill.interacting(outlines.sized(int(round(space / dbu)) - 1))
    print(f"{len(new)} new cells, {fill.count()} Activ fill shapes, space {space} um")
    if not near.is_empty():
        shape = next(iter(near.each()))
        fail(f"{near.count()} Activ fill shapes lie within {space} um of a new cell, such as {shape.bbox().to_dtype(dbu)}")
    print(f"ACTIV CLEAR PASS: no Activ fill within {space} um of the {len(new)} new cells")


main()
