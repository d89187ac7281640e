#!/usr/bin/env python3
import argparse
import os
import sys

SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"FILL TIMING FAIL: {message}")
    sys.exit(1)


# The worst slack of each side and its endpoint, from the flow's timing file.
def worst_slacks(path):
    if not os.path.isfile(path):
        fail(f"no timing file {path}")
    worst = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            word = line.rstrip("\n").split("\t")
            try:
                if word[0] != "slack":
                    raise ValueError
                side, slack, pin = word[1], float(word[3]), word[4]
            except (IndexError, ValueError):
                fail(f'{path}:{number}: cannot read "{line.strip()}"')
            if side not in SIDES:
                fail(f"{path}:{number}: unknown side {side}")
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, pin)
    if set(worst) != set(SIDES):
        fail(f"{path} holds no setup or no hold slack")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="folder of the flow's timing with fill, MODE_CORNER.tsv")
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--corners", default="slow fast")
    arguments = parser.parse_args()

    print(f"Timing with fill of {arguments.flow}")
    print("Worst slack in the flow's extraction, which reads the fill (ns)")
    print()
    print("| mode | corner | setup | setup endpoint | hold | hold endpoint |")
    print("|---|---|---|---|---|---|")
    misses = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            worst = worst_slacks(os.path.join(arguments.flow, f"{mode}_{corner}.tsv"))
            print(f"| {mode} | {corner} | {worst['max'][0]:+.3f} | {worst['max'][1]} | "
                  f"{worst['min'][0]:+.3f} | {worst['min'][1]} |")
            for side, (slack, pin) in worst.items():
                if slack < 0:
                    misses.append(f"{mode} {corner} {SIDES[side]} {slack:+.3f} ns at {pin}")
    print()
    if misses:
        fail(", ".join(misses))
    print("FILL TIMING PASS: no negative setup or hold slack in any mode at either corner")


if __name__ == "__main__":
    main()
