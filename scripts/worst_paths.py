#!/usr/bin/env python3
import argparse
import os
import re
import sys

SHOWN = 5
SIDES = (("setup", "slow"), ("hold", "fast"))


# Each path of a report as its start, end, group and slack.
def read_paths(path):
    if not os.path.exists(path):
        sys.exit(f"worst paths: {path} does not exist")
    paths = []
    current = {}
    for line in open(path):
        match = re.match(r"(Startpoint|Endpoint): (\S+)", line)
        if match:
            current[match.group(1)] = match.group(2)
            continue
        match = re.match(r"Path Group: (\S+)", line)
        if match:
            current["group"] = match.group(1)
            continue
        match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if "Startpoint" not in current or "Endpoint" not in current:
                sys.exit(f"worst paths: a slack without its start and end in {path}")
            paths.append((float(match.group(1)), current["Startpoint"], current["Endpoint"], current.get("group", "-")))
            current = {}
    if not paths:
        sys.exit(f"worst paths: no path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    timing = os.path.join(args.run, "timing")
    if not os.path.isdir(timing):
        sys.exit(f"worst paths: {timing} does not exist")
    modes = sorted(os.listdir(timing))
    print(f"Worst paths of {args.label or args.run}")
    for side, corner_kind in SIDES:
        for mode in modes:
            corners = [c for c in os.listdir(os.path.join(timing, mode)) if c.startswith(corner_kind)]
            if len(corners) != 1:
                sys.exit(f"worst paths: {len(corners)} {corner_kind} corners in {timing}/{mode}")
            paths = sorted(read_paths(os.path.join(timing, mode, corners[0], f"{side}.rpt")))[:SHOWN]
            print()
            print(f"{side}, {mode}, {corners[0]}")
            print(f"{'Slack (ns)':>10}  {'Group':12} {'Startpoint':58} Endpoint")
            for slack, start, end, group in paths:
                print(f"{slack:10.4f}  {group:12} {start:58} {end}")


if __name__ == "__main__":
    main()
