import json
import os
import sys

import klayout.db as db

# DENSITY LAYERS
# Drawn, fill and slit datatypes as the kit's density rules combine them.
LAYERS = [
    ("Activ", 1, 35.0, 55.0, 25.0, 65.0),
    ("GatPoly", 5, 15.0, None, None, None),
    ("Metal1", 8, 35.0, 60.0, 25.0, 75.0),
    ("Metal2", 10, 35.0, 60.0, 25.0, 75.0),
    ("Metal3", 30, 35.0, 60.0, 25.0, 75.0),
    ("Metal4", 50, 35.0, 60.0, 25.0, 75.0),
    ("Metal5", 67, 35.0, 60.0, 25.0, 75.0),
    ("TopMetal1", 126, 25.0, 70.0, None, None),
    ("TopMetal2", 134, 25.0, 70.0, None, None),
]
DRAWN, MASK, FILL, SLIT = 0, 20, 22, 24
WINDOW = 800.0
STEP = 400.0
THREADS = int(os.environ.get("FLOW_THREADS", "4"))


def windows(die):
    # Stepped windows from the southwest corner, and a last row and column
    # flush with the north and east edges, as the kit's rules place them.
    def starts(low, high):
        values = []
        position = low
        while position + WINDOW <= high + 1e-6:
            values.append(position)
            position += STEP
        if not values or values[-1] + WINDOW < high - 1e-6:
            values.append(max(low, high - WINDOW))
        return values
    for x in starts(die.left, die.right):
        for y in starts(die.bottom, die.top):
            yield db.DBox(x, y, min(x + WINDOW, die.right), min(y + WINDOW, die.top))


# Merged in deep mode, which keeps the SRAM arrays as cells, then flattened
# once so that each window is an area query.
def layer_material(layout, top, number, store):
    def shapes(datatypes):
        region = db.Region(top.begin_shapes_rec(layout.layer(number, DRAWN)), store)
        region.clear()
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        return region
    material = (shapes([DRAWN, MASK, FILL]).merged() - shapes([SLIT])).merged()
    fill = shapes([FILL]).merged()
    material.flatten()
    fill.flatten()
    return material, fill


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: density.py LAYOUT.gds REPORT.json")
    gds_path, report_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    # The die is the prBoundary, else the layout's extent, as in the kit's
    # rules.
    boundary = layout.find_layer(189, 0)
    if boundary is not None and not top.shapes(boundary).is_empty():
        die = db.Region(top.shapes(boundary)).bbox().to_dtype(layout.dbu)
    else:
        die = top.dbbox()
    die_area = die.area()

    report = {"die": [die.left, die.bottom, die.right, die.top], "layers": {}}
    print(f"{'layer':10} {'global':>8} {'fill':>8} {'min win':>8} {'max win':>8}  limits")
    store = db.DeepShapeStore()
    store.threads = THREADS
    die_box = die.to_itype(layout.dbu)
    for name, number, global_min, global_max, window_min, window_max in LAYERS:
        material, fill = layer_material(layout, top, number, store)
        area = material.area(die_box) * layout.dbu ** 2
        fill_area = fill.area(die_box) * layout.dbu ** 2
        densities = []
        for window in windows(die):
            covered = material.area(window.to_itype(layout.dbu)) * layout.dbu ** 2
            densities.append((100.0 * covered / window.area(), [window.left, window.bottom, window.right, window.top]))
        low = min(densities)
        high = max(densities)
        entry = {
            "global_pct": 100.0 * area / die_area,
            "fill_um2": fill_area,
            "window_min_pct": low[0],
            "window_min_box": low[1],
            "window_max_pct": high[0],
            "window_max_box": high[1],
            "limits": {"global_min": global_min, "global_max": global_max,
                       "window_min": window_min, "window_max": window_max},
        }
        report["layers"][name] = entry
        limits = f"global {global_min}..{global_max}"
        if window_min is not None:
            limits += f", window {window_min}..{window_max}"
        print(f"{name:10} {entry['global_pct']:8.2f} {fill_area:8.0f} {low[0]:8.2f} {high[0]:8.2f}  {limits}")
    with open(report_path, "w") as handle:
        json.dump(report, handle, indent=1)


main()
