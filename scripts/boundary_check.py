import argparse
import re
import sys

import klayout.db as db


def die_of(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    sys.exit(f"boundary check: DIEAREA before UNITS in {def_path}")
                return db.DBox(*(int(value) / units for value in match.groups()))
    sys.exit(f"boundary check: no rectangular DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    args = parser.parse_args()
    die = die_of(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    print(f"Shapes of {args.gds} against the die ({die.left}, {die.bottom}) to ({die.right}, {die.top}) um")
    outside = 0
    checked = 0
    die_units = db.Box(*(round(value / layout.dbu) for value in (die.left, die.bottom, die.right, die.top)))
    for index in layout.layer_indexes():
        if top.bbox(index).empty():
            continue
        checked += 1
        info = layout.get_info(index)
        if die_units.contains(top.bbox(index).p1) and die_units.contains(top.bbox(index).p2):
            continue
        box = top.dbbox(index)
        outside += 1
        print(f"FAIL layer {info.layer}/{info.datatype}: shapes reach ({box.left:.3f}, {box.bottom:.3f}) to "
              f"({box.right:.3f}, {box.top:.3f}) um")
    if checked == 0:
        sys.exit(f"boundary check: {args.gds} has no shapes")
    if outside:
        print(f"BOUNDARY CHECK FAILED: {outside} of {checked} layers have shapes outside the die")
        sys.exit(1)
    print(f"BOUNDARY CHECK PASSED: every shape of all {checked} layers lies inside the die")


main()
