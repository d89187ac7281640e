#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

PEAK_MARGIN = 1.25   # peak power over the workload's power
SHARE = 0.35         # 70% of the LEF limit, itself halved for 15 years at 125 C
BIN_UM = 20.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 8.0   # farthest a via node may lie from its via in the current file
WORST_SHOWN = 3

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


def kit_view(kind, name):
    folders = []
    if os.environ.get("FLOW_HOME"):
        folders.append(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", kind))
    if os.environ.get("PDK_ROOT"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        folders += [os.path.join(kit, "sg13g2_stdcell", kind), os.path.join(kit, "sg13g2_sram", kind)]
    for folder in folders:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    return None


# TECHNOLOGY LEF
# Layers in stack order as (name, type, limit). A routing layer's limit is in
# mA per um of width. The kit gives a cut layer's limit per cut (0.4 mA for
# Via1), not per um2 as LEF has it elsewhere, and it is read so.
def read_tech(path):
    layers = []
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "limit": None}
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1].rstrip(";")
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE":
                    raise CheckError(f"{path}: cannot read '{line.strip()}' of {current['name']}")
                try:
                    current["limit"] = float(words[2].rstrip(";"))
                except ValueError:
                    raise CheckError(f"{path}: cannot read '{line.strip()}' of {current['name']}")
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                if current["type"] in ("ROUTING", "CUT"):
                    layers.append((current["name"], current["type"], current["limit"]))
                current = None
    return layers


def cut_between(layers, lower, upper):
    names = [name for name, _, _ in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind, _ in layers[low + 1:high] if kind == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


# CELL AND MACRO LEF
def read_masters(path):
    masters = {}
    master = pin = layer = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": None, "size": None, "pins": defaultdict(list)}
                masters[words[1]] = master
                name = words[1]
            elif master and words[0] == "CLASS" and master["class"] is None:
                master["class"] = words[1]
            elif master and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[-4:])
                master["pins"][pin].append((layer, x0, y0, x1, y1))
            elif words[0] == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif pin and len(words) == 2 and words[1] == pin:
                    pin = None
                elif master and len(words) == 2 and words[1] == name:
                    master = None
    return masters


def place_rect(rect, origin, orient, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "FE":
            point = (y, x)
        elif orient == "FW":
            point = (height - y, width - x)
        else:
            raise CheckError(f"orientation {orient}")
        corners.append((origin[0] + point[0], origin[1] + point[1]))
    (ax, ay), (bx, by) = corners
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# DEF
def def_statements(path, section):
    inside = False
    words = []
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            words += stripped.split()
            if stripped.endswith(";"):
                if words and words[-1] == ";":
                    words.pop()
                elif words:
                    words[-1] = words[-1][:-1]
                yield words
                words = []


def read_def(path, net, tech):
    units = None
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
                break
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")

    # VIA DEFINITIONS
    layer_kinds = {name: kind for name, kind, _ in tech}
    vias = {}
    for words in def_statements(path, "VIAS"):
        if words[0] != "-":
            continue
        name = words[1]
        cut = None
        count = 1
        rects = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                cut = words[index + 2]
            elif word == "ROWCOL":
                count = int(words[index + 1]) * int(words[index + 2])
            elif word == "RECT":
                layer = words[index + 1]
                numbers = [float(value) / units for value in words[index + 2:index + 10] if value not in ("(", ")")]
                rects.append((layer, numbers))
        if cut is None:
            cuts = [numbers for layer, numbers in rects if layer_kinds.get(layer) == "CUT"]
            if not cuts:
                raise CheckError(f"{path}: via {name} has no cut layer")
            cut = [layer for layer, _ in rects if layer_kinds.get(layer) == "CUT"][0]
            count = len(cuts)
        vias[name] = (cut, count)

    # COMPONENTS
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-" or "+" not in words:
            continue
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                components[name] = (master, (x, y), words[index + 5])

    # SPECIAL NET
    wires = []
    placed_vias = []
    pin_names = set()
    found = False
    for words in def_statements(path, "SPECIALNETS"):
        if words[0] != "-" or words[1] != net:
            continue
        found = True
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 1] == "*":
                pin_names.add(words[index + 2])
            index += 4
        layer = None
        width = 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                last = None
                index += 3
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
            elif word == "+" and words[index + 1] == "RECT":
                numbers = [float(value) / units for value in words[index + 3:index + 11] if value not in ("(", ")")]
                x0, y0, x1, y1 = numbers
                wires.append((words[index + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
            elif word == "+" and words[index + 1] == "POLYGON":
                raise CheckError(f"{path}: polygons in special net {net} are not read")
            elif word == "+":
                index += 3
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None and width > 0:
                    half = width / 2
                    if x == last[0]:
                        wires.append((layer, x - half, min(y, last[1]), x + half, max(y, last[1])))
                    elif y == last[1]:
                        wires.append((layer, min(x, last[0]), y - half, max(x, last[0]), y + half))
                    else:
                        raise CheckError(f"{path}: diagonal wire on {net} at {x:.3f} {y:.3f}")
                last = (x, y)
                index = end + 1
            elif word in vias:
                if last is None:
                    raise CheckError(f"{path}: via {word} on {net} without a point")
                placed_vias.append((word, last))
                index += 1
            elif word == "DO":
                raise CheckError(f"{path}: via arrays (DO ... BY) on {net} are not read")
            else:
                raise CheckError(f"{path}: cannot read '{word}' in special net {net}")
    if not found:
        raise CheckError(f"{path}: no special net {net}")
    return units, vias, components, wires, placed_vias, pin_names


# SPATIAL INDEX
class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, key, rect, value):
        x0, y0, x1, y1 = rect
        for column in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for row in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[(key, column, row)].append((rect, value))

    def near(self, key, x, y):
        return self.bins.get((key, int(x // BIN_UM), int(y // BIN_UM)), [])


def inside(rect, x, y, margin=TOLERANCE_UM):
    x0, y0, x1, y1 = rect
    return x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin


# CHECK
# The solver joins a tap's pad to the strap behind it by a slanted segment
# across several shapes. Such a segment is judged when every point along it
# lies on a shape of the layer, at the narrowest of those shapes across its
# main direction.
CROSSING_SAMPLES = 20


def crossing_widths(shapes, layer, x0, y0, x1, y1):
    upright = abs(y1 - y0) >= abs(x1 - x0)
    narrowest = None
    for step in range(CROSSING_SAMPLES + 1):
        x = x0 + (x1 - x0) * step / CROSSING_SAMPLES
        y = y0 + (y1 - y0) * step / CROSSING_SAMPLES
        across = [rect[2] - rect[0] if upright else rect[3] - rect[1]
                  for rect, _ in shapes.near(layer, x, y) if inside(rect, x, y)]
        if not across:
            return []
        widest = max(across)
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return [narrowest]


def check_net(csv_path, net, args, tech):
    limits = {name: limit for name, _, limit in tech}
    units, vias, components, wires, placed_vias, pin_names = read_def(args.def_file, net, tech)

    shapes = Shapes()
    for layer, x0, y0, x1, y1 in wires:
        shapes.add(layer, (x0, y0, x1, y1), min(x1 - x0, y1 - y0))

    # Supply pins of the macros are judged like straps. Those of the standard
    # cells belong to the cells, whose own limits the kit has set, so a
    # segment between nodes on cells (the cell and its supply pins) is
    # counted but not judged.
    masters = read_masters(kit_view("lef", "sg13g2_stdcell.lef"))
    for master in {master for master, _, _ in components.values()} - set(masters):
        path = kit_view("lef", master + ".lef")
        if path is None:
            raise CheckError(f"no LEF for {master}")
        masters.update(read_masters(path))
    for name, (master, origin, orient) in components.items():
        view = masters[master]
        if view["class"] == "BLOCK":
            for pin in pin_names & set(view["pins"]):
                for rect in view["pins"][pin]:
                    layer, x0, y0, x1, y1 = place_rect(rect, origin, orient, view["size"])
                    shapes.add(layer, (x0, y0, x1, y1), min(x1 - x0, y1 - y0))
        else:
            outline = [(None, 0.0, 0.0) + view["size"]]
            outline += [rect for pin in pin_names & set(view["pins"]) for rect in view["pins"][pin]]
            boxes = [place_rect(rect, origin, orient, view["size"]) for rect in outline]
            shapes.add("cells", (min(box[1] for box in boxes), min(box[2] for box in boxes),
                                 max(box[3] for box in boxes), max(box[4] for box in boxes)), name)

    cut_sites = Shapes()
    for name, (x, y) in placed_vias:
        cut, count = vias[name]
        reach = VIA_REACH_UM
        cut_sites.add(cut, (x - reach, y - reach, x + reach, y + reach), (x, y, count))

    worst = defaultdict(list)
    counts = defaultdict(int)
    unmatched = defaultdict(int)
    in_cells = defaultdict(int)
    missing_limit = set()
    via_currents = defaultdict(float)
    rows = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        if header != COLUMNS:
            raise CheckError(f"{csv_path}: columns {header}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise CheckError(f"{csv_path}:{line}: {len(row)} fields")
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{csv_path}:{line}: cannot read {row}")
            rows += 1
            milliamps = current * 1000.0 * PEAK_MARGIN

            if layer0 == layer1:
                layer = layer0
                widths = [width for rect, width in shapes.near(layer, x0, y0)
                          if inside(rect, x0, y0) and inside(rect, x1, y1)]
                if not widths:
                    widths = crossing_widths(shapes, layer, x0, y0, x1, y1)
                if not widths:
                    if any(inside(rect, x0, y0) for rect, _ in shapes.near("cells", x0, y0)) \
                            and any(inside(rect, x1, y1) for rect, _ in shapes.near("cells", x1, y1)):
                        in_cells[layer] += 1
                    else:
                        unmatched[layer] += 1
                    continue
                size = min(widths)
                density = milliamps / size
                where = f"{x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f}, {size:.2f} um wide"
            else:
                layer = cut_between(tech, layer0, layer1)
                if layer is None:
                    raise CheckError(f"{csv_path}:{line}: no single cut layer between {layer0} and {layer1}")
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                sites = [site for rect, site in cut_sites.near(layer, *middle) if inside(rect, *middle)]
                if not sites:
                    unmatched[layer] += 1
                    continue
                site = min(sites, key=lambda site: math.hypot(site[0] - middle[0], site[1] - middle[1]))
                via_currents[(layer,) + site] += milliamps
                continue

            if limits.get(layer) is None:
                missing_limit.add(layer)
                continue
            allowed = SHARE * limits[layer]
            counts[layer] += 1
            worst[layer].append((density / allowed, density, allowed, where))
            if len(worst[layer]) > 4 * WORST_SHOWN:
                worst[layer] = sorted(worst[layer], reverse=True)[:WORST_SHOWN]

    # A via may stand for several resistors of the grid, so its current is
    # the sum of theirs, shared by its cuts.
    for (layer, x, y, cuts), milliamps in via_currents.items():
        if limits.get(layer) is None:
            missing_limit.add(layer)
            continue
        density = milliamps / cuts
        allowed = SHARE * limits[layer]
        counts[layer] += 1
        worst[layer].append((density / allowed, density, allowed, f"{x:.2f} {y:.2f}, {cuts} cuts"))
        if len(worst[layer]) > 4 * WORST_SHOWN:
            worst[layer] = sorted(worst[layer], reverse=True)[:WORST_SHOWN]

    if rows == 0:
        raise CheckError(f"{csv_path}: no segments")
    return counts, {layer: sorted(entries, reverse=True)[:WORST_SHOWN] for layer, entries in worst.items()}, \
        unmatched, in_cells, missing_limit


def main():
    parser = argparse.ArgumentParser(description="Supply currents against the LEF's DC limits")
    parser.add_argument("currents", nargs="*", help="NET.current.csv files of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the currents were taken on")
    parser.add_argument("--lef", help="technology LEF (default: the flow platform's, else the kit's)")
    args = parser.parse_args()

    failures = []
    try:
        if not args.currents:
            raise CheckError("no current files given (ir/NET.current.csv of a sign-off run)")
        tech_lef = args.lef or kit_view("lef", "sg13g2_tech.lef")
        if not tech_lef or not os.path.exists(tech_lef):
            raise CheckError(f"no technology LEF ({tech_lef})")
        tech = read_tech(tech_lef)
        print(f"Supply electromigration: currents times {PEAK_MARGIN}, held to {SHARE:.0%} of "
              f"DCCURRENTDENSITY in {tech_lef}")
        for csv_path in args.currents:
            if not os.path.exists(csv_path):
                raise CheckError(f"{csv_path} does not exist")
            net = os.path.basename(csv_path).split(".")[0]
            counts, worst, unmatched, in_cells, missing_limit = check_net(csv_path, net, args, tech)
            print()
            print(f"Net {net} ({csv_path})")
            print(f"{'Layer':10} {'Segments':>9} {'Worst':>12} {'Allowed':>12} {'Use':>7}  Place")
            for layer, _, _ in tech:
                for rank, (ratio, density, allowed, where) in enumerate(worst.get(layer, [])):
                    unit = "mA/um" if dict((n, k) for n, k, _ in tech)[layer] == "ROUTING" else "mA/cut"
                    print(f"{layer if rank == 0 else '':10} {counts[layer] if rank == 0 else '':>9} "
                          f"{density:8.3f} {unit:>6} {allowed:6.3f} {unit:>6} {100 * ratio:6.1f}%  {where}")
                    if ratio > 1.0:
                        failures.append(f"{net} {layer} at {where}: {100 * ratio:.0f}% of the bar")
            for layer, count in sorted(in_cells.items()):
                print(f"{layer:10} {count:>9} segments inside standard cells, not judged")
            for layer in sorted(missing_limit):
                failures.append(f"{net}: {layer} has no DCCURRENTDENSITY")
            for layer, count in sorted(unmatched.items()):
                failures.append(f"{net}: {count} {layer} segments on no shape or via of the layout")
    except CheckError as error:
        print(f"ELECTROMIGRATION FAIL: {error}")
        return 1

    print()
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  and {len(failures) - 20} more")
        print(f"ELECTROMIGRATION FAIL: {len(failures)} segments, vias or layers over the bar or not judged")
        return 1
    print("ELECTROMIGRATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
