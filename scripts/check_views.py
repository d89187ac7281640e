import argparse
import bisect
import csv
import os
import re
import sys
import tomllib

SUPPLY_LAYER = "TopMetal2"
SUPPLY_NETS = ("VDD", "VSS")
TOLERANCE_SHARE = 0.01
TOLERANCE_NS = 0.005
EPSILON = 1e-6
MISSES_SHOWN = int(os.environ.get("VIEWS_MISSES_SHOWN", "40"))


class CheckError(Exception):
    pass


# LEF
def read_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None, "origin": None}
    pin = layer = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            lef["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            lef["pins"][pin] = {"ports": [], "use": None}
        elif words[0] == "USE" and pin:
            lef["pins"][pin]["use"] = words[1]
        elif words[0] == "PORT":
            lef["pins"][pin]["ports"].append([])
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                lef["obstructions"].setdefault(layer, [])
        elif words[0] == "RECT":
            box = tuple(float(v) for v in words[1:5])
            if in_obstruction:
                lef["obstructions"][layer].append(box)
            elif pin:
                lef["pins"][pin]["ports"][-1].append((layer, box))
            else:
                raise CheckError(f"RECT outside a pin or the obstructions in {path}: {line.strip()}")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if lef["size"] is None:
        raise CheckError(f"no SIZE in {path}")
    return lef


# DEF
# Only the die, the pins and the supply straps are read.
def read_def(path):
    design = {"pins": {}, "straps": {net: [] for net in SUPPLY_NETS}, "die": None, "units": None}
    section = None
    pin = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = tuple(v / design["units"] for v in numbers)
        elif words[0] in ("PINS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "use": None, "shapes": [], "place": None}
                design["pins"][words[1]] = pin
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["shapes"].append((words[at + 1], tuple(float(words[at + i]) for i in (3, 4, 7, 8))))
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                pin["place"] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            if net in SUPPLY_NETS and SUPPLY_LAYER in words:
                at = words.index(SUPPLY_LAYER)
                if "STRIPE" in words and words[at + 1] != "0":
                    width = float(words[at + 1])
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = [(float(x), float(y)) for x, y in points]
                        half = width / 2
                        if y1 == y2:
                            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                        else:
                            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                        design["straps"][net].append(tuple(v / design["units"] for v in box))
    if design["die"] is None or not design["pins"]:
        raise CheckError(f"no die area or no pins in {path}")
    return design


def placed_box(shape, place, units):
    x0, y0, x1, y1 = shape
    x, y, orient = place
    if orient != "N":
        raise CheckError(f"pin orientation {orient} is not handled")
    return tuple(round(v, 4) for v in ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))


# A box is covered when every cell of the grid that the shapes' edges cut it
# into lies in one of the shapes.
def covered_by(box, shapes):
    xs = sorted({box[0], box[2]} | {v for s in shapes for v in (s[0], s[2]) if box[0] < v < box[2]})
    ys = sorted({box[1], box[3]} | {v for s in shapes for v in (s[1], s[3]) if box[1] < v < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cell = (x1, y1, x2, y2)
            if not any(inside(cell, shape) for shape in shapes):
                return False
    return True


def inside(inner, outer):
    return all((inner[0] >= outer[0] - EPSILON, inner[1] >= outer[1] - EPSILON,
                inner[2] <= outer[2] + EPSILON, inner[3] <= outer[3] + EPSILON))


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_abstract(lef, design, config_path, misses):
    results = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["origin"] != (0.0, 0.0) or die[:2] != (0.0, 0.0):
        misses.append(f"LEF origin {lef['origin']} or die corner {die[:2]} is not at 0 0")
    if abs(lef["size"][0] - width) > EPSILON or abs(lef["size"][1] - height) > EPSILON:
        misses.append(f"LEF size {lef['size']} differs from the die {width} x {height}")

    # Signal pins
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    moved = 0
    for name, pin in signals.items():
        if name not in lef["pins"]:
            misses.append(f"pin {name} is missing in the LEF")
            continue
        wanted = sorted((layer, placed_box(box, pin["place"], design["units"])) for layer, box in pin["shapes"])
        found = sorted((layer, tuple(round(v, 4) for v in box)) for port in lef["pins"][name]["ports"]
                       for layer, box in port)
        if wanted != found:
            misses.append(f"pin {name}: LEF {found} against DEF {wanted}")
            moved += 1
    extra = set(lef["pins"]) - set(signals) - set(SUPPLY_NETS)
    for name in sorted(extra):
        misses.append(f"LEF pin {name} is not a DEF pin")
    results.append(("Signal pins at the DEF's place and layer", f"{len(signals) - moved} of {len(signals)}"))

    # Supply taps
    sources = tomllib.load(open(config_path, "rb"))["power"]["sources"]
    taps = []
    for net in SUPPLY_NETS:
        pin = lef["pins"].get(net)
        if not pin:
            misses.append(f"supply pin {net} is missing in the LEF")
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        points = [(x, y) for layer, x, y in sources[net]]
        held = 0
        for layer, box in shapes:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if layer != SUPPLY_LAYER:
                misses.append(f"{net} pin shape on {layer}, not {SUPPLY_LAYER}")
            elif not any(abs(centre[0] - x) < EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON for x, y in points):
                misses.append(f"{net} tap at {centre} holds none of the sign-off sources on its centre line")
            elif not covered_by(box, design["straps"][net]):
                misses.append(f"{net} tap at {centre} is not covered by {SUPPLY_LAYER} straps of {net} in the DEF")
            else:
                held += 1
            taps.append(box)
        if len(shapes) != len(points):
            misses.append(f"{net} has {len(shapes)} taps, sign-off feeds {len(points)}")
        results.append((f"{net} taps on their own strap", f"{held} of {len(points)}"))

    # Obstructions
    for layer, boxes in lef["obstructions"].items():
        if any(not inside(box, (0, 0, width, height)) for box in boxes):
            misses.append(f"obstruction on {layer} reaches outside the die")
    for layer in sorted(set(lef["obstructions"])):
        boxes = lef["obstructions"][layer]
        if layer == SUPPLY_LAYER:
            cut = [box for box in boxes for tap in taps if overlap(box, tap)]
            if cut:
                misses.append(f"{len(cut)} {layer} obstructions cover a supply tap")
            covered = sum(area(box) for box in boxes)
            if abs(covered - (width * height - sum(area(tap) for tap in taps))) > 1e-3:
                misses.append(f"{layer} obstructions cover {covered:.3f} um2, not the die less the taps")
        elif (0.0, 0.0, width, height) not in [tuple(box) for box in boxes]:
            misses.append(f"obstruction on {layer} is not the whole die")
    results.append(("Obstructed layers", " ".join(sorted(lef["obstructions"]))))
    return results


# LIBERTY
# A small reader for the writer's layout: groups, simple attributes and
# complex attributes, one statement per line or continued with a backslash.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_group(stream):
    group = {"attributes": {}, "groups": []}
    for word in stream:
        if word == "}":
            return group
        following = next(stream)
        if following == ":":
            value = next(stream)
            if next(stream) != ";":
                raise CheckError(f"unparsed Liberty attribute {word}")
            group["attributes"][word] = value.strip('"')
        elif following == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                child = parse_group(stream)
                child.update(kind=word, arguments=arguments)
                group["groups"].append(child)
            elif after == ";":
                group["attributes"].setdefault(word, arguments)
            else:
                raise CheckError(f"unparsed Liberty statement {word}")
        else:
            raise CheckError(f"unparsed Liberty word {word} {following}")
    raise CheckError("Liberty file ends inside a group")


def read_liberty(path):
    stream = tokens(open(path).read())
    top = parse_group(iter(list(stream) + ["}"]))
    if not top["groups"] or top["groups"][0]["kind"] != "library":
        raise CheckError(f"no library group in {path}")
    library = top["groups"][0]
    templates = {g["arguments"][0]: g for g in library["groups"] if g["kind"] == "lu_table_template"}
    cells = [g for g in library["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["kind"] == "pin" else [g for g in group["groups"] if g["kind"] == "pin"]
        for pin in members:
            if pin["kind"] == "pin":
                pins[pin["arguments"][0]] = pin
    return templates, pins


def numbers(values):
    return [[float(v) for v in row.split(",")] for row in values]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at])


def lookup(table, templates, point):
    template = templates.get(table["arguments"][0]) if table["arguments"][0] != "scalar" else None
    rows = numbers(table["attributes"]["values"])
    if template is None:
        return rows[0][0]
    axes = []
    for index in (1, 2):
        source = table["attributes"].get(f"index_{index}") or template["attributes"].get(f"index_{index}")
        variable = template["attributes"].get(f"variable_{index}")
        if source:
            axes.append((variable, [float(v) for v in source[0].split(",")]))
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    (first, first_axis), (second, second_axis) = axes
    column = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, column, point[first])


# ARCS
# Each arc is looked up at the slews of the flat run (no driver on any port,
# so zero) and at the output's load from the chip SDC plus the model pin's own
# capacitance, which the tables count as their first load point.
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def model_arcs(templates, pins, loads):
    arcs = {}
    for name, pin in pins.items():
        load = loads.get(name, 0.0) + float(pin["attributes"].get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        for timing in (g for g in pin["groups"] if g["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            related = timing["attributes"].get("related_pin", name)
            if kind in ("rising_edge", "falling_edge", "combinational"):
                kind += ",early" if "sdf_cond" in timing["attributes"] else ",late"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                kind = "insertion,early" if kind.startswith("min") else "insertion,late"
                if timing["attributes"].get("timing_sense") == "negative_unate":
                    kind += ",inverted"
            port = name if kind.split(",")[0] != "combinational" else f"{related}>{name}"
            for table in (g for g in timing["groups"] if g["kind"] in TABLES):
                key = (related, port, kind, TABLES[table["kind"]])
                if key in arcs:
                    raise CheckError(f"two arcs for {' '.join(key)}")
                arcs[key] = lookup(table, templates, point)
    return arcs


def read_flat(path):
    flat = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            flat[row["clock"], row["port"], row["kind"], row["transition"]] = float(row["value_ns"])
    if not flat:
        raise CheckError(f"no flat figures in {path}")
    return flat


def read_loads(path):
    loads = {}
    for line in open(path):
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    if not loads:
        raise CheckError(f"no set_load in {path}")
    return loads


def within(model, flat):
    return abs(model - flat) <= max(TOLERANCE_NS, TOLERANCE_SHARE * abs(flat))


def check_corner(corner, liberty_path, flat_path, loads, ports, misses):
    templates, pins = read_liberty(liberty_path)
    if set(pins) != ports:
        misses.append(f"{corner}: Liberty pins differ from the DEF's signal pins: "
                      f"{sorted(set(pins) ^ ports)[:5]}")
    arcs = model_arcs(templates, pins, loads)
    flat = read_flat(flat_path)

    # The sign-off helper's mean lies midway between the early and late means.
    for (clock, port, kind, transition), value in list(flat.items()):
        if kind == "insertion,helper":
            early = arcs.get((clock, clock, "insertion,early", "rise"))
            late = arcs.get((clock, clock, "insertion,late", "rise"))
            if early is None or late is None:
                misses.append(f"{corner}: clock pin {clock} carries no insertion delay")
            elif not within((early + late) / 2, value):
                misses.append(f"{corner}: {clock} insertion midway {(early + late) / 2:.4f} ns, "
                              f"sign-off's mean {value:.4f} ns")
            del flat[clock, port, kind, transition]

    worst = (0.0, None)
    for key in sorted(set(arcs) | set(flat)):
        if key not in flat:
            misses.append(f"{corner}: model arc {' '.join(key)} has no flat path")
        elif key not in arcs:
            misses.append(f"{corner}: flat path {' '.join(key)} has no model arc")
        else:
            difference = arcs[key] - flat[key]
            if not within(arcs[key], flat[key]):
                misses.append(f"{corner}: {' '.join(key)} model {arcs[key]:.4f} ns, flat {flat[key]:.4f} ns")
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
    return arcs, flat, worst


SHOWN = [("clk", "clk", "insertion,early", "rise"), ("clk", "clk", "insertion,late", "rise"),
         ("clk", "rpt_valid", "setup_rising", "rise"), ("clk", "rpt_valid", "hold_rising", "rise"),
         ("clk", "rpt_ready", "rising_edge,late", "rise"), ("clk", "rpt_ready", "rising_edge,early", "rise"),
         ("clk", "map_valid", "rising_edge,late", "rise"), ("ring_clk", "ring_in_frame", "setup_rising", "rise"),
         ("ring_clk", "ring_out_frame", "rising_edge,late", "rise"), ("tck", "tdo", "falling_edge,late", "rise")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "FLAT"), required=True)
    args = parser.parse_args()

    misses = []
    print(f"Views of {args.lef} and {len(args.corner)} Liberty files against {args.layout}")
    print()
    try:
        design = read_def(args.layout)
        ports = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        results = check_abstract(read_lef(args.lef), design, args.config, misses)
        for label, value in results:
            print(f"{label:<44} {value}")
        print()
        loads = read_loads(args.sdc)
        figures = {}
        print(f"{'Corner':<8} {'Arcs':>5} {'Worst difference':>17}  Arc")
        for corner, liberty_path, flat_path in args.corner:
            arcs, flat, worst = check_corner(corner, liberty_path, flat_path, loads, ports, misses)
            figures[corner] = (arcs, flat)
            shared = len(set(arcs) & set(flat))
            label = " ".join(worst[1]) if worst[1] else ""
            print(f"{corner:<8} {shared:>5} {worst[0] * 1000:>14.1f} ps  {label}")
        print()
        print(f"{'Arc (model / flat, ns)':<46}" + "".join(f"{corner:>18}" for corner in figures))
        for key in SHOWN:
            cells = []
            for arcs, flat in figures.values():
                cells.append(f"{arcs.get(key, float('nan')):8.3f} /{flat.get(key, float('nan')):7.3f}")
            print(f"{' '.join(key[1:]):<46}" + "".join(f"{cell:>18}" for cell in cells))
        print()
    except (CheckError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"VIEWS FAIL: cannot run: {error}")
        sys.exit(1)

    for miss in misses[:MISSES_SHOWN]:
        print(f"miss: {miss}")
    if len(misses) > MISSES_SHOWN:
        print(f"... and {len(misses) - MISSES_SHOWN} more")
    if misses:
        print(f"VIEWS FAIL: {len(misses)} misses, the first: {misses[0]}")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
