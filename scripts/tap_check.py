#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_LAYER = "TopMetal2"
RAILS = ("VDD", "VSS")
EDGE_TAPS = 3


def read_lef(path):
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins.setdefault(pin, [])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == SUPPLY_LAYER:
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line.strip())
            if not match:
                sys.exit(f"tap check: cannot read '{line.strip()}' in {path}")
            box = tuple(float(value) for value in match.groups())
            if in_obstruction:
                obstructions.append(box)
            elif pin in RAILS:
                pins[pin].append(box)
    if size is None:
        sys.exit(f"tap check: no SIZE in {path}")
    return size, pins, obstructions


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()
    (width, height), pins, obstructions = read_lef(args.lef)

    failures = []
    print(f"Supply taps of {args.lef}, die {width} x {height} um")
    print(f"{'Rail':4} {'Edge':6} {'Tap (um)':42} Result")
    for rail in RAILS:
        if not pins.get(rail):
            failures.append(f"{rail} has no {SUPPLY_LAYER} pin shape")
            continue
        counts = {"south": 0, "north": 0}
        for box in pins[rail]:
            place = " ".join(f"{value:9.3f}" for value in box)
            if abs(box[1]) < 1e-6:
                edge = "south"
                lane = (box[0], 0.0, box[2], box[3])
            elif abs(box[3] - height) < 1e-6:
                edge = "north"
                lane = (box[0], box[1], box[2], height)
            else:
                print(f"{rail:4} {'-':6} {place:42} FAIL: reaches neither the north nor the south die edge")
                failures.append(f"{rail} tap at {place} reaches no die edge")
                continue
            blocked = [obstruction for obstruction in obstructions if overlaps(obstruction, lane)]
            if blocked:
                where = " ".join(f"{value:.3f}" for value in blocked[0])
                print(f"{rail:4} {edge:6} {place:42} FAIL: obstruction {where} between it and the edge")
                failures.append(f"{rail} tap at {place} is obstructed")
                continue
            counts[edge] += 1
            print(f"{rail:4} {edge:6} {place:42} pass")
        for edge, count in counts.items():
            if count != EDGE_TAPS:
                failures.append(f"{rail} has {count} open taps on the {edge} edge, not {EDGE_TAPS}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"TAP CHECK FAILED: {len(failures)} item(s)")
        sys.exit(1)
    print(f"TAP CHECK PASSED: {EDGE_TAPS} taps a rail on each of the north and south edges reach the die edge")


if __name__ == "__main__":
    main()
